source /opt/signoff/sdc.tcl

# channelizer and equalizers
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 2.8 [get_ports {in_i* in_q* in_tag* in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_i* in_q* in_tag* in_valid}]
set_output_delay {*}$outside -max 3.2 [get_ports {out_i* out_q* out_tag* out_valid out_sym}]
set_output_delay {*}$outside -min 0 [get_ports {out_i* out_q* out_tag* out_valid out_sym}]

# apb
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
