// ----------------------------------------------------------------------------
// scs_annotate.vh  delay file annotation of the netlist benches
// ----------------------------------------------------------------------------

  reg [8*512-1:0] sdf_file;

  // Delays from the file given by +sdf, messages under the bench's name
  task annotate(input string bench);
    begin
      if ($value$plusargs("sdf=%s", sdf_file)) begin
        $sdf_annotate(sdf_file, dut);
        $display("%0s: delays from %0s", bench, sdf_file);
      end else begin
        $display("%0s: no delays", bench);
      end
    end
  endtask
