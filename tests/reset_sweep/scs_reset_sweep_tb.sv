`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// scs_reset_sweep_tb.sv  reset writes swept across clock edges
// ----------------------------------------------------------------------------

module scs_reset_sweep_tb;

  // ==========================================================================
  // Timing, registers and results
  // ==========================================================================

  localparam real    CLK_PERIOD_NS    = 8.51;
  localparam real    LINK_PERIOD_NS   = 20.0;
  localparam real    CLK_FIRST_NS     = 1.0;
  localparam real    LINK_FIRST_NS    = 3.3;
  localparam real    SPI_HALF_NS      = 25.0;
  localparam real    MOSI_DELAY_NS    = 6.0;
  localparam real    SPI_START_NS     = 150.0;
  localparam real    SETTLE_NS        = 200.0;

  // clk and lnk_clk run from the point's start, 1,170 ns into it, which is
  // shortly before the write lead ends, and stop again while the chip has
  // nothing in flight and SPI shifts the lead of the next write. They start
  // again 100 ns ahead of its writing edge at the same phases, so that every
  // point runs the same timeline.
  localparam real    CLOCKS_AT_NS     = 1170.0;
  localparam real    INJECT_NS        = 100.0;
  localparam real    QUIET_AFTER_NS   = 400.0;
  localparam real    RESUME_AHEAD_NS  = 100.0;
  localparam integer RESULTS          = 3;
  localparam integer MAX_BEATS        = 64;
  localparam integer MAX_REPORTS      = 200;

  // Each window spans the write times whose effect can reach a register
  // near the edge, from 5.0 ns before the edge at the pins to 0.6 ns after
  localparam real    WINDOW_BEFORE_NS = 5.0;
  localparam real    WINDOW_AFTER_NS  = 0.6;

  // The BIST start is swept 0.5 ns either side of the write time at which
  // its request meets the clk edge of its synchronizer. That edge is taken
  // about 60 ns ahead of the start of the last result, so that the queue
  // reset reaches the link side near it.
  localparam real    BIST_HALF_NS     = 0.5;
  localparam real    BIST_LEAD_NS     = 60.0;
  localparam real    BIST_GUESS_NS    = 3.0;

  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_BIST_CTRL   = 7'h10;
  localparam logic [6:0] REG_CNT_DROPPED = 7'h1B;

  localparam integer KIND_NONE = 0;
  localparam integer KIND_CORE = 1;
  localparam integer KIND_LINK = 2;
  localparam integer KIND_BIST = 3;

  localparam integer WINDOW_BEFORE_START = 0;
  localparam integer WINDOW_START        = 1;
  localparam integer WINDOW_LAST_BEAT    = 2;
  localparam integer WINDOW_BIST         = 3;
  localparam integer WINDOW_MID_BEAT     = 4;

  // Every byte differs from zero and from the others. The two bytes of the
  // last result hold complementary bits, so that the mask is seen on every
  // res_d pin.
  reg [15:0] injected [0:RESULTS];

  initial begin
    injected[0] = 16'hC31E;
    injected[1] = 16'h96E1;
    injected[2] = 16'hA55A;
    injected[3] = 16'h3C0F;
  end

  // ==========================================================================
  // Chip
  // ==========================================================================

  wire       clk;
  reg        rst_n;
  wire       lnk_clk;
  reg        spi_sclk;
  reg        spi_cs_n;
  reg        spi_mosi;
  wire       res_clk;
  wire       res_valid;
  wire [7:0] res_d;
  wire       spi_miso;
  wire       irq;

  scs_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lnk_clk   (lnk_clk),
    .lnk_d     (8'h00),
    .lnk_valid (1'b0),
    .lnk_frame (1'b0),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_d     (res_d),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .irq       (irq)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  reg   clocks_on;
  wire  clk_running;
  wire  link_running;
  real  epoch;
  real  point_epoch;

  scs_sweep_clock #(.FIRST_NS(CLK_FIRST_NS), .PERIOD_NS(CLK_PERIOD_NS)) u_clk (clocks_on, clk, clk_running);
  scs_sweep_clock #(.FIRST_NS(LINK_FIRST_NS), .PERIOD_NS(LINK_PERIOD_NS)) u_link_clk (clocks_on, lnk_clk, link_running);

  task stop_clocks;
    begin
      clocks_on = 1'b0;
      wait (!clk_running && !link_running);
    end
  endtask

  task start_clocks;
    begin
      epoch     = $realtime;
      clocks_on = 1'b1;
    end
  endtask

  function real clk_edge_at_or_after(input real time_ns);
    integer count;
    begin
      count = $rtoi((time_ns - epoch - CLK_FIRST_NS) / CLK_PERIOD_NS);
      if (epoch + CLK_FIRST_NS + count * CLK_PERIOD_NS < time_ns)
        count = count + 1;
      clk_edge_at_or_after = epoch + CLK_FIRST_NS + count * CLK_PERIOD_NS;
    end
  endfunction

  function real link_edge_after(input real time_ns, input integer later);
    integer count;
    begin
      count = $rtoi((time_ns - epoch - LINK_FIRST_NS) / LINK_PERIOD_NS);
      while (epoch + LINK_FIRST_NS + count * LINK_PERIOD_NS <= time_ns)
        count = count + 1;
      link_edge_after = epoch + LINK_FIRST_NS + (count + later - 1) * LINK_PERIOD_NS;
    end
  endfunction

  // ==========================================================================
  // Delays and register checks
  // ==========================================================================

  `include "scs_annotate.vh"

  // Limits and state of every register and clock gate, filled in by the
  // generated include files
  localparam integer ROLE_OTHER        = 0;
  localparam integer ROLE_FIRST_STAGE  = 1;
  localparam integer ROLE_LINK_REQUEST = 2;
  localparam integer ROLE_CORE_REQUEST = 3;
  localparam integer ROLE_SPI_REQUEST  = 4;

  reg     checking;
  integer point_violations;
  integer point_link_hits;
  integer point_core_hits;
  integer point_spi_hits;
  integer total_violations;
  integer reports;
  reg [8*64-1:0] point_label;

  `include "scs_reset_sweep_size.vh"

  real    setup_rise       [0:WATCHED-1];
  real    setup_fall       [0:WATCHED-1];
  real    hold_rise        [0:WATCHED-1];
  real    hold_fall        [0:WATCHED-1];
  integer role             [0:WATCHED-1];
  integer gate             [0:WATCHED-1];
  real    last_change      [0:WATCHED-1];
  integer last_value       [0:WATCHED-1];
  real    earlier_change   [0:WATCHED-1];
  integer earlier_value    [0:WATCHED-1];
  real    last_edge        [0:WATCHED-1];
  reg     last_edge_active [0:WATCHED-1];
  reg     pending          [0:WATCHED-1];
  integer violations_of    [0:WATCHED-1];

  `include "scs_reset_sweep_checks.vh"

  function real setup_of(input integer index, input integer value);
    setup_of = value == 1 ? setup_rise[index] : value == 0 ? setup_fall[index] :
               (setup_rise[index] > setup_fall[index] ? setup_rise[index] : setup_fall[index]);
  endfunction

  function real hold_of(input integer index, input integer value);
    hold_of = value == 1 ? hold_rise[index] : value == 0 ? hold_fall[index] :
              (hold_rise[index] > hold_fall[index] ? hold_rise[index] : hold_fall[index]);
  endfunction

  task report_hit(input integer index, input real edge_ns, input real change_ns);
    begin
      case (role[index])
        ROLE_LINK_REQUEST: point_link_hits = point_link_hits + 1;
        ROLE_CORE_REQUEST: point_core_hits = point_core_hits + 1;
        ROLE_SPI_REQUEST:  point_spi_hits  = point_spi_hits + 1;
        ROLE_OTHER: begin
          point_violations      = point_violations + 1;
          total_violations      = total_violations + 1;
          violations_of[index]  = violations_of[index] + 1;
          if (reports < MAX_REPORTS) begin
            reports = reports + 1;
            $display("reset_sweep: VIOLATION %0s: %0s %0s changed %0.3f ns from the clock edge at %0.3f ns, reset inactive",
                     point_label, watched_name(index), gate[index] ? "GATE" : "D", change_ns - edge_ns,
                     edge_ns - point_epoch);
          end
        end
        default: ;
      endcase
    end
  endtask

  task note_data(input integer index, input value);
    real hold;
    begin
      earlier_change[index] = last_change[index];
      earlier_value[index]  = last_value[index];
      last_change[index]    = $realtime;
      last_value[index]     = value === 1'b1 ? 1 : value === 1'b0 ? 0 : 2;
      pending[index]        = checking;
      if (checking && last_edge_active[index]) begin
        hold = hold_of(index, last_value[index]);
        if (hold > 0.0 && $realtime - last_edge[index] < hold)
          report_hit(index, last_edge[index], $realtime);
      end
    end
  endtask

  // A change inside the window before the edge is found at the edge. With
  // a negative hold the window closes before the edge, so the change before
  // the last one is looked at too.
  function inside_before(input integer index, input real change_ns, input integer value, input real edge_ns);
    real hold;
    begin
      hold = hold_of(index, value);
      inside_before = change_ns > edge_ns - setup_of(index, value) &&
                      (hold < 0.0 ? change_ns < edge_ns + hold : change_ns <= edge_ns);
    end
  endfunction

  // Called at an edge that follows a change, which is all the check needs
  task note_edge(input integer index);
    real edge_ns;
    begin
      edge_ns        = $realtime;
      pending[index] = 1'b0;
      if (checking && last_edge_active[index]) begin
        if (inside_before(index, last_change[index], last_value[index], edge_ns))
          report_hit(index, edge_ns, last_change[index]);
        else if (inside_before(index, earlier_change[index], earlier_value[index], edge_ns))
          report_hit(index, edge_ns, earlier_change[index]);
      end
    end
  endtask

  // ==========================================================================
  // Pins
  // ==========================================================================

  real    last_link_rise;
  real    previous_link_rise;
  real    delta_result_clock;
  real    delta_meta_clock;
  real    delta_request_clock;

  always @(posedge lnk_clk) begin
    previous_link_rise = last_link_rise;
    last_link_rise     = $realtime;
  end

  always @(posedge probe_link_meta_clk)
    delta_meta_clock = $realtime - last_link_rise;

  always @(posedge probe_request_meta_clk)
    delta_request_clock = $realtime - (clk_edge_at_or_after($realtime - CLK_PERIOD_NS + 0.001));

  // Beats are paired as a receiver must: a low cycle restarts the count, the
  // first high cycle is beat 0, and a lone beat before a low cycle is cut
  reg     receiving;
  integer beat_phase;
  reg [7:0] low_byte;
  real    low_launch;
  integer beats;
  reg [15:0] beat_value  [0:MAX_BEATS-1];
  real    beat_launch    [0:MAX_BEATS-1];
  real    beat_missing   [0:MAX_BEATS-1];
  reg     beat_cut       [0:MAX_BEATS-1];
  integer unknown_beats;

  always @(posedge res_clk) begin
    delta_result_clock = $realtime - last_link_rise;
    if (receiving) begin
      if (res_valid === 1'b1 && ^res_d !== 1'bx) begin
        if (beat_phase == 0) begin
          low_byte   = res_d;
          low_launch = previous_link_rise;
          beat_phase = 1;
        end else begin
          if (beats < MAX_BEATS) begin
            beat_value[beats]  = {res_d, low_byte};
            beat_launch[beats] = low_launch;
            beat_cut[beats]    = 1'b0;
          end
          beats      = beats + 1;
          beat_phase = 0;
        end
      end else if (res_valid === 1'b0) begin
        if (beat_phase == 1) begin
          if (beats < MAX_BEATS) begin
            beat_value[beats]   = {8'h00, low_byte};
            beat_launch[beats]  = low_launch;
            beat_missing[beats] = $realtime;
            beat_cut[beats]     = 1'b1;
          end
          beats      = beats + 1;
          beat_phase = 0;
        end
      end else begin
        unknown_beats = unknown_beats + 1;
      end
    end
  end

  // The first synchronizer change and the first pin change after a write
  // give the delays from which the count tolerance is worked out
  real write_ns;
  reg  watch_link_meta;
  reg  watch_request_meta;
  reg  watch_mask;
  real delta_link_request;
  real delta_spi_request;
  real delta_mask;

  always @(probe_link_meta_d)
    if (watch_link_meta) begin
      delta_link_request = $realtime - write_ns;
      watch_link_meta    = 1'b0;
    end

  always @(probe_request_meta_d)
    if (watch_request_meta) begin
      delta_spi_request  = $realtime - write_ns;
      watch_request_meta = 1'b0;
    end

  always @(negedge res_valid)
    if (watch_mask) begin
      delta_mask = $realtime - write_ns;
      watch_mask = 1'b0;
    end

  // The mask on each res_d pin, seen at points written in mid-beat
  real delta_data [0:7];
  real data_fall  [0:7];
  reg  watch_data [0:7];

  for (genvar pin = 0; pin < 8; pin++) begin : g_data_mask
    always @(negedge res_d[pin])
      if (watch_data[pin]) begin
        data_fall[pin]  = $realtime - write_ns;
        watch_data[pin] = 1'b0;
      end
  end

  // ==========================================================================
  // SPI
  // ==========================================================================

  real edge_ns;

  `include "scs_spi_host.vh"

  // Edges 1 to 23 of a write, leaving SCLK low and the last data bit on MOSI
  task spi_lead(input [6:0] address, input [15:0] data);
    reg [15:0] unused;
    begin
      spi_edges({1'b0, address, data, 8'h00}, 23, unused);
    end
  endtask

  // Edge 24, at which the write is made, at the given time
  task spi_close_at(input real time_ns);
    begin
      if (time_ns > $realtime)
        #(time_ns - $realtime);
      spi_sclk = 1'b1;
      edge_ns  = $realtime;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      #(SPI_HALF_NS);
      spi_finish();
    end
  endtask

  // ==========================================================================
  // Result writes
  // ==========================================================================

  // Each result is written into the queue by holding the D pins of its entry
  // and of the write pointer from the falling edge of clk at the pin before
  // a rising edge to the falling edge after it
  task write_results(input integer first, input integer count, input integer slot);
    integer number;
    reg [3:0] next_bin;
    begin
      @(negedge clk);
      for (number = 0; number < count; number = number + 1) begin
        next_bin = slot + number + 1;
        force_write(slot + number, injected[first + number], next_bin, next_bin ^ (next_bin >> 1));
        @(negedge clk);
      end
      release_write();
    end
  endtask

  // ==========================================================================
  // One point
  // ==========================================================================

  localparam integer MAX_POINTS = 1024;

  integer p_kind     [0:MAX_POINTS-1];
  integer p_window   [0:MAX_POINTS-1];
  real    p_write_at [0:MAX_POINTS-1];
  real    p_offset   [0:MAX_POINTS-1];
  integer p_low      [0:MAX_POINTS-1];
  integer p_high     [0:MAX_POINTS-1];
  reg     p_link     [0:MAX_POINTS-1];
  reg     p_core     [0:MAX_POINTS-1];
  reg     p_spi      [0:MAX_POINTS-1];
  integer planned;

  real    anchor_ns;
  real    first_launch_ns;
  real    point_start;
  real    step_ns;
  integer next_slot;
  integer errors;
  integer point_errors;
  integer points;
  integer either_count;
  real    tolerance_ns;
  reg     strict_noted;

  // The pad reset is pulsed only at the first point of a group, because it
  // clears the counters. It is released while the clocks are stopped.
  task begin_point(input reset);
    integer index;
    begin
      checking  = 1'b0;
      receiving = 1'b0;
      stop_clocks();
      point_start = $realtime;
      if (reset) begin
        rst_n = 1'b0;
        #(20.0);
        rst_n     = 1'b1;
        next_slot = 0;
      end
      for (index = 0; index < WATCHED; index = index + 1) begin
        last_change[index]      = -1.0e6;
        earlier_change[index]   = -1.0e6;
        last_edge_active[index] = 1'b0;
        pending[index]          = 1'b0;
      end
      beats            = 0;
      beat_phase       = 0;
      unknown_beats    = 0;
      point_violations = 0;
      point_link_hits  = 0;
      point_core_hits  = 0;
      point_spi_hits   = 0;
      point_errors     = 0;
    end
  endtask

  // A write whose lead is shifted with the clocks stopped
  task spi_write_quiet(input [6:0] address, input [15:0] data);
    begin
      fork
        spi_lead(address, data);
        begin
          #(QUIET_AFTER_NS - 4.0 * SPI_HALF_NS);
          stop_clocks();
        end
      join
      start_clocks();
      #(RESUME_AHEAD_NS);
      spi_close_at($realtime);
    end
  endtask

  task point_error(input string text);
    begin
      point_errors = point_errors + 1;
      errors       = errors + 1;
      $display("reset_sweep: ERROR %0s: %0s", point_label, text);
    end
  endtask

  // The rising edge of res_clk at the pin nearest to the given time
  function real nearest_sample(input real time_ns);
    nearest_sample = link_edge_after(time_ns - delta_result_clock - LINK_PERIOD_NS / 2.0, 1) + delta_result_clock;
  endfunction

  task label_point(input integer number);
    reg [8*16-1:0] window_name;
    begin
      case (p_window[number])
        WINDOW_BEFORE_START: window_name = "before_start";
        WINDOW_START:        window_name = "start";
        WINDOW_LAST_BEAT:    window_name = "last_beat";
        WINDOW_MID_BEAT:     window_name = "mid_beat";
        default:             window_name = "clk";
      endcase
      case (p_kind[number])
        KIND_NONE: $sformat(point_label, "calibration");
        KIND_CORE: $sformat(point_label, "core_reset %0s %0.3f ns", window_name, p_offset[number]);
        KIND_LINK: $sformat(point_label, "link_reset %0s %0.3f ns", window_name, p_offset[number]);
        default:   $sformat(point_label, "bist_start %0s %0.3f ns", window_name, p_offset[number]);
      endcase
    end
  endtask

  task run_point(input integer number, input reset);
    integer    kind;
    integer    window;
    integer    expected;
    real       release_ns;
    real       start_limit;
    real       lead_end;
    real       mask_meets;
    real       boundary;
    integer    complete;
    integer    cut;
    integer    after;
    integer    beat;
    begin
      kind   = p_kind[number];
      window = p_window[number];
      label_point(number);
      begin_point(reset);

      // Write lead, then the clocks and the results
      lead_end = point_start;
      fork
        if (kind != KIND_NONE) begin
          #(SPI_START_NS - ($realtime - point_start));
          spi_lead(kind == KIND_BIST ? REG_BIST_CTRL : REG_CTRL, kind == KIND_LINK ? 16'h0002 : 16'h0001);
          lead_end = $realtime;
        end
        begin
          #(CLOCKS_AT_NS - ($realtime - point_start));
          start_clocks();
          point_epoch = epoch;
          receiving   = 1'b1;
          checking    = 1'b1;
          #(INJECT_NS);
          write_results(0, RESULTS, next_slot);
        end
      join

      // Write, release and one result after it. What the count tolerance and
      // the start limit need is taken before the clocks stop.
      release_ns  = 0.0;
      write_ns    = point_epoch + p_write_at[number];
      start_limit = 0.0;
      mask_meets  = 0.0;
      if (kind != KIND_NONE) begin
        if (write_ns < $realtime + 0.001 || write_ns < lead_end)
          point_error("the write falls before the results or the write lead end");
        else
          #(write_ns - $realtime);
        watch_link_meta    = kind == KIND_LINK;
        watch_request_meta = kind == KIND_BIST;
        watch_mask         = kind == KIND_LINK && window != WINDOW_LAST_BEAT && res_valid === 1'b1;
        for (beat = 0; beat < 8; beat = beat + 1) begin
          watch_data[beat] = window == WINDOW_MID_BEAT && res_d[beat] === 1'b1;
          data_fall[beat]  = -1.0;
        end
        spi_close_at(write_ns);

        // A fall after the next beat reached the pins was not the mask
        for (beat = 0; beat < 8; beat = beat + 1) begin
          if (data_fall[beat] > 0.0 && data_fall[beat] < LINK_PERIOD_NS / 2.0 + delta_result_clock)
            delta_data[beat] = data_fall[beat];
          watch_data[beat] = 1'b0;
        end
        start_limit = link_edge_after(write_ns + (kind == KIND_BIST ? 10.0 * CLK_PERIOD_NS : 0.0), 2);
        if (delta_mask > 0.0)
          mask_meets = write_ns + delta_mask - nearest_sample(write_ns + delta_mask);
        if (kind == KIND_BIST)
          spi_write_quiet(REG_CTRL, 16'h0001);
        spi_write_quiet(REG_CTRL, 16'h0000);
        release_ns = edge_ns;
        #(SETTLE_NS);
        write_results(RESULTS, 1, 0);
        next_slot = 1;
      end else begin
        #(4.0 * LINK_PERIOD_NS * RESULTS);
        next_slot = RESULTS;
      end
      #(8.0 * LINK_PERIOD_NS);
      watch_link_meta    = 1'b0;
      watch_request_meta = 1'b0;
      watch_mask         = 1'b0;

      // Results before the release: a prefix of the written ones, and at most
      // one cut, which only a link reset may make after it was written
      complete    = 0;
      cut         = 0;
      after       = 0;
      if (beats > MAX_BEATS)
        point_error("more beats than the bench records");
      if (unknown_beats != 0)
        point_error("unknown value on res_valid or res_d at a sampling edge");
      for (beat = 0; beat < beats && beat < MAX_BEATS; beat = beat + 1) begin
        if (kind != KIND_NONE && beat_launch[beat] > release_ns) begin
          if (beat_cut[beat] || beat_value[beat] !== injected[RESULTS] || after != 0)
            point_error($sformatf("after the release: result 0x%04h%0s, expected 0x%04h once",
                                  beat_value[beat], beat_cut[beat] ? " cut" : "", injected[RESULTS]));
          after = after + 1;
        end else if (beat_cut[beat]) begin
          if (kind != KIND_LINK)
            point_error($sformatf("one beat 0x%02h without a link reset", beat_value[beat][7:0]));
          else if (beat_missing[beat] < write_ns)
            point_error($sformatf("one beat 0x%02h, cut before the link reset was written", beat_value[beat][7:0]));
          cut = cut + 1;
        end else begin
          if (cut != 0 || complete >= RESULTS || beat_value[beat] !== injected[complete])
            point_error($sformatf("result %0d is 0x%04h, expected 0x%04h", complete, beat_value[beat],
                                  complete < RESULTS ? injected[complete] : 16'hxxxx));
          complete = complete + 1;
        end
        if (kind != KIND_NONE && beat_launch[beat] <= release_ns && beat_launch[beat] > write_ns &&
            beat_launch[beat] > start_limit + 0.001)
          point_error($sformatf("a result starts %0.3f ns after the write, after the second lnk_clk edge",
                                beat_launch[beat] - write_ns));
      end
      if (cut > 1)
        point_error("more than one cut result");
      if (kind == KIND_NONE) begin
        if (complete != RESULTS)
          point_error($sformatf("%0d of %0d results received", complete, RESULTS));
        else
          first_launch_ns = beat_launch[0] - point_epoch;
      end else begin
        if (after != 1)
          point_error($sformatf("%0d results after the release, expected 1", after));
        if (beats != 0 && (beat_launch[0] - point_epoch - first_launch_ns > 0.0005 ||
                           first_launch_ns - (beat_launch[0] - point_epoch) > 0.0005))
          point_error($sformatf("the first result starts at %0.3f ns, not at %0.3f ns as in the calibration",
                                beat_launch[0] - point_epoch, first_launch_ns));
      end

      // The count of this point: one queue reset, which lost something unless
      // every result written before it left with both beats. Where the mask of
      // a link reset meets the sampling edge of the last beat, either count
      // is accepted.
      expected         = kind != KIND_NONE && complete < RESULTS ? 1 : 0;
      p_low[number]    = expected;
      p_high[number]   = expected;
      if (kind == KIND_LINK && (complete == RESULTS || complete == RESULTS - 1 && cut == 1)) begin
        if (delta_link_request <= 0.0 || delta_mask <= 0.0) begin
          if (!strict_noted)
            $display("reset_sweep: no synchronizer takes the link reset as data, or no mask was seen, so every count is compared as it is");
          strict_noted = 1'b1;
        end else begin
          boundary     = delta_meta_clock - delta_link_request + delta_mask - delta_result_clock;
          tolerance_ns = (boundary < 0.0 ? -boundary : boundary) + LINK_META_WINDOW_NS;
          if (mask_meets >= (boundary < 0.0 ? boundary : 0.0) - LINK_META_WINDOW_NS &&
              mask_meets <= (boundary > 0.0 ? boundary : 0.0) + LINK_META_WINDOW_NS) begin
            p_low[number]  = 0;
            p_high[number] = 1;
            either_count   = either_count + 1;
          end
        end
      end

      checking       = 1'b0;
      points         = points + 1;
      p_link[number] = point_violations != 0 || point_link_hits != 0;
      p_core[number] = point_violations != 0 || point_core_hits != 0;
      p_spi[number]  = point_spi_hits != 0;
      $display("reset_sweep: point %0s: %0d complete, %0d cut, count %0d%0s, %0d violations, synchronizer samples %0d link %0d core %0d spi%0s",
               point_label, complete, cut, p_low[number], p_low[number] != p_high[number] ? " or 1" : "",
               point_violations, point_link_hits, point_core_hits, point_spi_hits, point_errors == 0 ? "" : ", ERROR");
      $fflush;
    end
  endtask

  // ==========================================================================
  // Groups of points and their count
  // ==========================================================================

  // The count is read once after a group of points, from which it must be
  // the sum. The first groups that miss are run again point by point, each
  // with a reset and a read, to find the points.
  localparam integer GROUP       = 8;
  localparam integer MAX_RERUNS  = 4;

  integer count_errors;

  task read_count(output integer count);
    reg [15:0] value;
    begin
      spi_read(REG_CNT_DROPPED, value);
      count = value;
      if (^value === 1'bx)
        count = -1;
    end
  endtask

  task run_group(input integer first, input integer last);
    integer number;
    integer count;
    integer low;
    integer high;
    begin
      low  = 0;
      high = 0;
      for (number = first; number <= last; number = number + 1) begin
        run_point(number, number == first);
        low  = low + p_low[number];
        high = high + p_high[number];
      end
      read_count(count);
      if (count < low || count > high) begin
        count_errors = count_errors + 1;
        errors       = errors + 1;
        $display("reset_sweep: ERROR points %0d to %0d: CNT_DROPPED reads %0d, expected %0d%0s", first, last,
                 count, low, high != low ? $sformatf(" to %0d", high) : "");
        for (number = first; number <= last && count_errors <= MAX_RERUNS; number = number + 1) begin
          run_point(number, 1'b1);
          read_count(count);
          if (count < p_low[number] || count > p_high[number])
            point_error($sformatf("CNT_DROPPED reads %0d after this point alone, expected %0d", count, p_low[number]));
        end
      end else begin
        $display("reset_sweep: points %0d to %0d: CNT_DROPPED %0d as expected", first, last, count);
      end
    end
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  real    clk_phase [0:MAX_POINTS-1];
  integer phases;
  integer missed;

  task plan(input integer kind, input integer window, input real write_at, input real offset_ns);
    begin
      if (planned >= MAX_POINTS) begin
        $display("reset_sweep: ERROR more than %0d points planned", MAX_POINTS);
        $finish;
      end
      p_kind[planned]     = kind;
      p_window[planned]   = window;
      p_write_at[planned] = write_at;
      p_offset[planned]   = offset_ns;
      planned = planned + 1;
    end
  endtask

  // Points of a window, one step apart, from before to after the edge
  task plan_window(input integer kind, input integer window, input real edge_at);
    integer count;
    integer step;
    begin
      count = $rtoi((WINDOW_BEFORE_NS + WINDOW_AFTER_NS) / step_ns + 0.5);
      for (step = 0; step <= count; step = step + 1)
        plan(kind, window, edge_at - WINDOW_BEFORE_NS + step * step_ns, -WINDOW_BEFORE_NS + step * step_ns);
    end
  endtask

  task run_planned(input integer first);
    integer number;
    integer last;
    begin
      for (number = first; number < planned; number = number + GROUP) begin
        last = number + GROUP - 1 < planned ? number + GROUP - 1 : planned - 1;
        run_group(number, last);
      end
    end
  endtask

  // Every window must reach an edge at a register, which is a synchronizer
  // that takes the request or a register that fails the check, and the
  // writes of a reset must cover the clk period in steps
  task check_reached(input integer first, input integer kind, input with_phases);
    integer number;
    integer window;
    integer seen;
    integer reached;
    integer core_reached;
    integer i;
    integer j;
    real    swap;
    real    gap;
    begin
      core_reached = 0;
      phases       = 0;
      for (window = WINDOW_BEFORE_START; window <= WINDOW_BIST; window = window + 1) begin
        seen    = 0;
        reached = 0;
        for (number = first; number < planned; number = number + 1)
          if (p_window[number] == window) begin
            seen    = seen + 1;
            reached = reached + (kind == KIND_BIST ? p_spi[number] : p_link[number]);
          end
        if (seen != 0 && reached == 0) begin
          missed = missed + 1;
          $display("reset_sweep: ERROR no write of window %0d reaches the edge of a register", window);
        end
      end
      if (with_phases) begin
        for (number = first; number < planned; number = number + 1) begin
          core_reached = core_reached + p_core[number];
          clk_phase[phases] = p_write_at[number] - CLK_FIRST_NS -
                              $floor((p_write_at[number] - CLK_FIRST_NS) / CLK_PERIOD_NS) * CLK_PERIOD_NS;
          phases = phases + 1;
        end
        for (i = 1; i < phases; i = i + 1)
          for (j = i; j > 0 && clk_phase[j - 1] > clk_phase[j]; j = j - 1) begin
            swap             = clk_phase[j];
            clk_phase[j]     = clk_phase[j - 1];
            clk_phase[j - 1] = swap;
          end
        gap = clk_phase[0] + CLK_PERIOD_NS - clk_phase[phases - 1];
        for (i = 1; i < phases; i = i + 1)
          if (clk_phase[i] - clk_phase[i - 1] > gap)
            gap = clk_phase[i] - clk_phase[i - 1];
        $display("reset_sweep: %0d writes, widest gap between their phases against clk %0.3f ns, %0d reach a clk edge at a register",
                 phases, gap, core_reached);
        if (gap > step_ns + 0.0015) begin
          missed = missed + 1;
          $display("reset_sweep: ERROR the writes leave %0.3f ns of the clk period unswept", gap);
        end
        if (core_reached == 0) begin
          missed = missed + 1;
          $display("reset_sweep: ERROR no write reaches a clk edge at a register");
        end
      end
    end
  endtask

  // Two link resets written in mid-beat give the delay of the mask to every
  // result pin, and so the time in which a beat can be taken with res_valid
  // still high and part of res_d masked
  task measure_mask;
    integer first;
    integer pin;
    real    data_first;
    real    data_last;
    begin
      first = planned;
      plan(KIND_LINK, WINDOW_MID_BEAT, anchor_ns + LINK_PERIOD_NS / 2.0, LINK_PERIOD_NS / 2.0);
      plan(KIND_LINK, WINDOW_MID_BEAT, anchor_ns + 1.5 * LINK_PERIOD_NS, 1.5 * LINK_PERIOD_NS);
      run_planned(first);
      data_first = 1.0e6;
      data_last  = -1.0;
      for (pin = 0; pin < 8; pin = pin + 1) begin
        if (delta_data[pin] < 0.0) begin
          missed = missed + 1;
          $display("reset_sweep: ERROR the mask was not seen on res_d[%0d]", pin);
        end else begin
          if (delta_data[pin] < data_first)
            data_first = delta_data[pin];
          if (delta_data[pin] > data_last)
            data_last = delta_data[pin];
        end
      end
      $display("reset_sweep: the mask reaches res_valid %0.3f ns after the write, res_d %0.3f to %0.3f ns after it",
               delta_mask, data_first, data_last);
      if (delta_mask > data_first)
        $display("reset_sweep: a beat sampled in the %0.0f ps between them is taken with res_valid high and masked data",
                 (delta_mask - data_first) * 1000.0);
    end
  endtask

  // The windows before and at the start of the last result, which together
  // cover the clk period, and for the link reset the window at its last beat
  task sweep_reset(input integer kind, input edges, input last_beat);
    integer first;
    begin
      if (kind == KIND_LINK)
        measure_mask();
      if (edges) begin
        first = planned;
        plan_window(kind, WINDOW_BEFORE_START, anchor_ns - LINK_PERIOD_NS);
        plan_window(kind, WINDOW_START, anchor_ns);
        run_planned(first);
        check_reached(first, kind, 1'b1);
      end
      if (last_beat) begin
        first = planned;
        plan_window(kind, WINDOW_LAST_BEAT, anchor_ns + 2.0 * LINK_PERIOD_NS);
        run_planned(first);
        check_reached(first, kind, 1'b0);
      end
    end
  endtask

  // The first BIST point finds the delay of the request to its synchronizer,
  // which places the others across the clk edge there
  task sweep_bist;
    real    clk_edge;
    real    centre;
    integer count;
    integer step;
    integer first;
    begin
      clk_edge = clk_edge_at_or_after(epoch + anchor_ns - BIST_LEAD_NS) - epoch;
      first    = planned;
      plan(KIND_BIST, WINDOW_BIST, clk_edge - BIST_GUESS_NS, -BIST_GUESS_NS);
      run_group(first, first);
      if (delta_spi_request <= 0.0) begin
        missed = missed + 1;
        $display("reset_sweep: ERROR the BIST request did not reach its synchronizer");
      end else begin
        centre = clk_edge + delta_request_clock - delta_spi_request;
        $display("reset_sweep: the BIST request reaches its synchronizer %0.3f ns after the write, whose clock is %0.3f ns after the pin",
                 delta_spi_request, delta_request_clock);
        count = $rtoi(2.0 * BIST_HALF_NS / step_ns + 0.5);
        first = planned;
        for (step = 0; step <= count; step = step + 1)
          plan(KIND_BIST, WINDOW_BIST, centre - BIST_HALF_NS + step * step_ns,
               centre - BIST_HALF_NS + step * step_ns - clk_edge);
        run_planned(first);
        check_reached(first, KIND_BIST, 1'b0);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer step_ps;
  integer index;
  integer registers;

  initial begin
    rst_n              = 1'b0;
    spi_sclk           = 1'b0;
    spi_cs_n           = 1'b1;
    spi_mosi           = 1'b0;
    clocks_on          = 1'b0;
    checking           = 1'b0;
    receiving          = 1'b0;
    watch_link_meta    = 1'b0;
    watch_request_meta = 1'b0;
    watch_mask         = 1'b0;
    delta_link_request = -1.0;
    delta_spi_request  = -1.0;
    delta_mask         = -1.0;
    for (index = 0; index < 8; index = index + 1) begin
      delta_data[index] = -1.0;
      watch_data[index] = 1'b0;
    end
    delta_result_clock = 0.0;
    errors             = 0;
    count_errors       = 0;
    either_count       = 0;
    strict_noted       = 1'b0;
    tolerance_ns       = 0.0;
    total_violations   = 0;
    reports            = 0;
    points             = 0;
    planned            = 0;
    missed             = 0;
    write_ns           = 0.0;
    for (index = 0; index < WATCHED; index = index + 1)
      violations_of[index] = 0;
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 50;
    step_ns = step_ps / 1000.0;
    annotate("reset_sweep");

    $display("reset_sweep: %0d registers and clock gates checked, narrowest register window %0.0f ps, step %0d ps",
             WATCHED, NARROWEST_WINDOW_NS * 1000.0, step_ps);
    if (step_ns >= NARROWEST_WINDOW_NS) begin
      missed = missed + 1;
      $display("reset_sweep: ERROR the step of %0d ps is not below the narrowest register window, a change could pass it",
               step_ps);
    end
    for (index = 0; index < WATCHED; index = index + 1)
      if (role[index] != ROLE_OTHER)
        $display("reset_sweep: excluded from the check: %0s", watched_name(index));

    // Calibration: every result leaves, which places the start of the last
    plan(KIND_NONE, WINDOW_BIST, 0.0, 0.0);
    run_group(0, 0);
    anchor_ns = first_launch_ns + 2.0 * LINK_PERIOD_NS * (RESULTS - 1);
    $display("reset_sweep: the last result starts at the lnk_clk edge %0.3f ns after the clocks start, res_clk %0.3f ns after lnk_clk",
             anchor_ns, delta_result_clock);

    // A run takes any of the four parts of the sweep
    if ($test$plusargs("core"))
      sweep_reset(KIND_CORE, 1'b1, 1'b0);
    if ($test$plusargs("link") || $test$plusargs("last_beat"))
      sweep_reset(KIND_LINK, $test$plusargs("link"), $test$plusargs("last_beat"));
    if ($test$plusargs("bist"))
      sweep_bist();
    if (planned == 1) begin
      missed = missed + 1;
      $display("reset_sweep: ERROR no part of the sweep chosen, give +core, +link, +last_beat or +bist");
    end

    // Registers that failed the check, with their counts
    registers = 0;
    for (index = 0; index < WATCHED; index = index + 1)
      if (violations_of[index] != 0) begin
        registers = registers + 1;
        $display("reset_sweep: register %0s: %0d violations", watched_name(index), violations_of[index]);
      end
    if (either_count != 0)
      $display("reset_sweep: %0d points took either count, the mask meeting the sampling edge within %0.0f ps",
               either_count, tolerance_ns * 1000.0);
    if (errors == 0 && total_violations == 0 && missed == 0)
      $display("SWEEP PASS %0d points, no violation, every result and count as expected", points);
    else
      $display("SWEEP FAIL %0d points, %0d violations at %0d registers, %0d result or count errors (%0d count groups), %0d sweep errors",
               points, total_violations, registers, errors, count_errors, missed);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Stoppable clock
// ----------------------------------------------------------------------------

// The clock starts at its first phase when on rises, and stops at the end of
// a low phase once on has fallen
module scs_sweep_clock #(
  parameter real FIRST_NS  = 1.0,
  parameter real PERIOD_NS = 10.0
) (
  input  wire on,
  output reg  clock,
  output reg  running
);

  initial begin
    clock   = 1'b0;
    running = 1'b0;
    forever begin
      @(posedge on);
      running = 1'b1;
      #(FIRST_NS);
      while (on) begin
        clock = 1'b1;
        #(PERIOD_NS / 2.0);
        clock = 1'b0;
        #(PERIOD_NS / 2.0);
      end
      running = 1'b0;
    end
  end

endmodule
