# ----------------------------------------------------------------------------
# scs_chip.sdc  chip timing constraints for every mode
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Sign-off names the mode. The flow's own runs name none and are timed as func
# with test_mode and scan_en left free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift bist flow}} {
  error "scs_chip.sdc: no constraints for mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period 8.51
if {$mode eq "shift"} {
  set clk_period 40.0
}

create_clock -name clk -period $clk_period [get_ports clk]

# res_clk forwards the link domain's clock, which is clk in shift
if {$mode eq "shift"} {
  create_generated_clock -name res_clk -source [get_ports clk] -divide_by 1 [get_ports res_clk]
} else {
  create_clock -name lnk_clk  -period 20.0 [get_ports lnk_clk]
  create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
  create_generated_clock -name res_clk -source [get_ports lnk_clk] -divide_by 1 [get_ports res_clk]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode pins
# ============================================================================

if {$mode eq "shift"} {
  # Shift holds both test pins high, so the clock muxes pass clk and every
  # flop takes its scan input
  set_case_analysis 1 [get_ports {test_mode scan_en}]

  # The tester holds the link and SPI clocks low while it shifts
  set_case_analysis 0 [get_ports {lnk_clk spi_sclk}]
} elseif {$mode ne "flow"} {
  # Functional and BIST operation hold both test pins low
  set_case_analysis 0 [get_ports {test_mode scan_en}]

  # The clock mux cell's arcs carry no select condition, so the case value
  # alone would let clk through as well. Its clk input is cut instead.
  set clock_muxes [get_cells {u_core/u_link_clock_mux/u_cell u_core/u_spi_clock_mux/u_cell}]
  set_disable_timing -from A1 -to X $clock_muxes
}

if {$mode eq "bist"} {
  # BIST mode times the macros through their BIST ports, which the enable
  # register selects for the whole March run. Synthesis names the register
  # after the port it drives (bist_en).
  set bist_enable [get_cells u_core/u_bist/bist_en*]
  set_case_analysis 1 [get_pins -of_objects $bist_enable -filter {lib_pin_name == Q}]
}

# ============================================================================
# Board
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# Board load in pF
set_load 10.0 [all_outputs]

set_max_fanout 8 [current_design]

# ============================================================================
# Link input (lnk_clk)
# ============================================================================

if {$mode ne "shift"} {
  set link_data    [get_ports {lnk_d[*]}]
  set link_control [get_ports {lnk_valid lnk_frame}]

  # Data from both edges
  set_input_delay -clock lnk_clk -max 4.5 $link_data
  set_input_delay -clock lnk_clk -min 1.0 $link_data
  set_input_delay -clock lnk_clk -max 4.5 -clock_fall -add_delay $link_data
  set_input_delay -clock lnk_clk -min 1.0 -clock_fall -add_delay $link_data

  # Valid and frame from the rising edge
  set_input_delay -clock lnk_clk -max 4.5 $link_control
  set_input_delay -clock lnk_clk -min 1.0 $link_control
}

# ============================================================================
# Result output (res_clk)
# ============================================================================

if {$mode ne "shift"} {
  set result_ports [get_ports {res_d[*] res_valid}]

  set_output_delay -clock res_clk -max 9.0 $result_ports
  set_output_delay -clock res_clk -min 0.0 $result_ports
}

# ============================================================================
# SPI (spi_sclk)
# ============================================================================

if {$mode ne "shift"} {
  set spi_inputs [get_ports {spi_mosi spi_cs_n}]

  set_input_delay  -clock spi_sclk -max 20.0 $spi_inputs
  set_input_delay  -clock spi_sclk -min  0.0 $spi_inputs
  set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min  0.0 [get_ports spi_miso]
}

# ============================================================================
# Scan shift (clk)
# ============================================================================

# The tester drives inputs 5 to 10 ns after the rising edge of clk and strobes
# outputs 10 ns ahead of it. Every chain starts on a falling-edge link flop,
# so the scan inputs get half a shift period of hold, and the 5 ns keep the
# functional link inputs, which rising-edge flops also see, clear of the
# shift edge.
if {$mode eq "shift"} {
  set tester_inputs  [get_ports {lnk_d[*] lnk_valid lnk_frame spi_mosi spi_cs_n}]
  set tester_outputs [get_ports {res_d[*] res_valid spi_miso}]

  set_input_delay  -clock clk -max 10.0 $tester_inputs
  set_input_delay  -clock clk -min  5.0 $tester_inputs
  set_output_delay -clock clk -max 10.0 $tester_outputs
  set_output_delay -clock clk -min  0.0 $tester_outputs
}

# ============================================================================
# Asynchronous ports
# ============================================================================

set_input_delay  -clock clk 0.0 [get_ports rst_n]
set_output_delay -clock clk 0.0 [get_ports irq]

# rst_n asserts at once and is released through the reset synchronizers,
# except at the SPI registers, which rely on the 100 ns wait before the first
# SCLK edge. One core period keeps the release well inside that wait.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.51
set_false_path -hold -from [get_ports rst_n]

# The host reads irq as a level and then the BIST status over SPI, so irq
# need only settle within one SCLK period
set_max_delay -ignore_clock_latency -to [get_ports irq] 50.0

if {$mode eq "flow"} {
  set test_pins [get_ports {test_mode scan_en}]
  set_input_delay -clock clk 0.0 $test_pins

  # The test pins change only between shift and capture, while the tester
  # holds clk for at least one shift period (40 ns)
  set_max_delay -ignore_clock_latency -from $test_pins 40.0
  set_false_path -hold -from $test_pins
}

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Every crossing passes a two-flop synchronizer or carries data that a
# synchronized pointer or toggle qualifies (FIFO, result queue, SPI requests,
# configuration). A bound of one period of the faster clock keeps the bits of
# each Gray pointer within one destination cycle of each other, and held data
# ahead of its qualifier, which needs at least one destination cycle more.
if {$mode ne "shift"} {
  # Core to link, 8.51 ns
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks lnk_clk] 8.51
  set_false_path -hold -from [get_clocks clk] -to [get_clocks lnk_clk]

  # Link to core, 8.51 ns
  set_max_delay -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks clk] 8.51
  set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks clk]

  # Core to SPI, 8.51 ns
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk] 8.51
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

  # SPI to core, 8.51 ns
  set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk] 8.51
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

  # SPI to link (link reset request), 20 ns
  set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks lnk_clk] 20.0
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks lnk_clk]

  # SPI to the result pins, which a link reset silences as it is written
  # rather than through the link synchronizer, 20 ns
  set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks res_clk] 20.0
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks res_clk]
}

# ============================================================================
# Test paths in the flow
# ============================================================================

# With test_mode free, clk also reaches the link and SPI registers through the
# clock muxes, and the scan chain ends through the result port's test mux.
# These port paths exist only in test mode, where the shift mode times them
# against clk, so the flow leaves them out.
if {$mode eq "flow"} {
  set_false_path -from [get_clocks clk] -to [get_ports {res_d[*] res_valid spi_miso}]
  set_false_path -from [get_ports {lnk_d[*] lnk_valid lnk_frame spi_mosi spi_cs_n}] -to [get_clocks clk]
}
