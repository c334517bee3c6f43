###############################################################################
# Created by write_sdc
###############################################################################
current_design scs_chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 8.5100 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name lnk_clk -period 20.0000 [get_ports {lnk_clk}]
set_clock_uncertainty -setup 0.2500 lnk_clk
set_clock_uncertainty -hold 0.0500 lnk_clk
set_propagated_clock [get_clocks {lnk_clk}]
create_clock -name spi_sclk -period 50.0000 [get_ports {spi_sclk}]
set_clock_uncertainty -setup 0.2500 spi_sclk
set_clock_uncertainty -hold 0.0500 spi_sclk
set_propagated_clock [get_clocks {spi_sclk}]
create_generated_clock -name res_clk -source [get_ports {lnk_clk}] -divide_by 1 [get_ports {res_clk}]
set_clock_uncertainty -setup 0.2500 res_clk
set_clock_uncertainty -hold 0.0500 res_clk
set_propagated_clock [get_clocks {res_clk}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -clock_fall -min -add_delay [get_ports {lnk_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -clock_fall -max -add_delay [get_ports {lnk_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -clock_fall -min -add_delay [get_ports {lnk_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -clock_fall -max -add_delay [get_ports {lnk_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -clock_fall -min -add_delay [get_ports {lnk_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -clock_fall -max -add_delay [get_ports {lnk_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -clock_fall -min -add_delay [get_ports {lnk_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -clock_fall -max -add_delay [get_ports {lnk_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -clock_fall -min -add_delay [get_ports {lnk_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -clock_fall -max -add_delay [get_ports {lnk_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -clock_fall -min -add_delay [get_ports {lnk_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -clock_fall -max -add_delay [get_ports {lnk_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_d[6]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_d[6]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -clock_fall -min -add_delay [get_ports {lnk_d[6]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -clock_fall -max -add_delay [get_ports {lnk_d[6]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_d[7]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_d[7]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -clock_fall -min -add_delay [get_ports {lnk_d[7]}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -clock_fall -max -add_delay [get_ports {lnk_d[7]}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_frame}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_frame}]
set_input_delay 1.0000 -clock [get_clocks {lnk_clk}] -min -add_delay [get_ports {lnk_valid}]
set_input_delay 4.5000 -clock [get_clocks {lnk_clk}] -max -add_delay [get_ports {lnk_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_cs_n}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_cs_n}]
set_input_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_mosi}]
set_input_delay 20.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_mosi}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_d[0]}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_d[0]}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_d[1]}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_d[1]}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_d[2]}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_d[2]}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_d[3]}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_d[3]}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_d[4]}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_d[4]}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_d[5]}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_d[5]}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_d[6]}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_d[6]}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_d[7]}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_d[7]}]
set_output_delay 0.0000 -clock [get_clocks {res_clk}] -min -add_delay [get_ports {res_valid}]
set_output_delay 9.0000 -clock [get_clocks {res_clk}] -max -add_delay [get_ports {res_valid}]
set_output_delay 0.0000 -clock [get_clocks {spi_sclk}] -min -add_delay [get_ports {spi_miso}]
set_output_delay 25.0000 -clock [get_clocks {spi_sclk}] -max -add_delay [get_ports {spi_miso}]
set_disable_timing -from {A1} -to {X} [get_cells {u_core/u_link_clock_mux/u_cell}]
set_disable_timing -from {A1} -to {X} [get_cells {u_core/u_spi_clock_mux/u_cell}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {lnk_clk}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {spi_sclk}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_clocks {lnk_clk}]\
    -to [get_clocks {clk}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_clocks {spi_sclk}]\
    -to [get_clocks {clk}] 8.5100
set_max_delay -ignore_clock_latency\
    -from [get_clocks {spi_sclk}]\
    -to [get_clocks {lnk_clk}] 20.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {spi_sclk}]\
    -to [get_clocks {res_clk}] 20.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 8.5100
set_max_delay -ignore_clock_latency\
    -to [get_ports {irq}] 50.0000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_clocks {lnk_clk}]\
           [get_clocks {spi_sclk}]]
set_false_path -hold\
    -from [get_clocks {spi_sclk}]\
    -to [list [get_clocks {lnk_clk}]\
           [get_clocks {res_clk}]]
set_false_path -hold\
    -from [list [get_clocks {lnk_clk}]\
           [get_clocks {spi_sclk}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [get_ports {rst_n}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {irq}]
set_load -pin_load 10.0000 [get_ports {res_clk}]
set_load -pin_load 10.0000 [get_ports {res_valid}]
set_load -pin_load 10.0000 [get_ports {spi_miso}]
set_load -pin_load 10.0000 [get_ports {res_d[7]}]
set_load -pin_load 10.0000 [get_ports {res_d[6]}]
set_load -pin_load 10.0000 [get_ports {res_d[5]}]
set_load -pin_load 10.0000 [get_ports {res_d[4]}]
set_load -pin_load 10.0000 [get_ports {res_d[3]}]
set_load -pin_load 10.0000 [get_ports {res_d[2]}]
set_load -pin_load 10.0000 [get_ports {res_d[1]}]
set_load -pin_load 10.0000 [get_ports {res_d[0]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_frame}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_valid}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_cs_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_mosi}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_sclk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_d[7]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_d[6]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_d[5]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_d[4]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_d[3]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_d[2]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_d[1]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lnk_d[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 8.0000 [current_design]
