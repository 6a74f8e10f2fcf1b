# deliberate test bug: a delay cell ahead of the actuator's regional gate, which then lies beyond 150 ps
source [file dirname [info script]]/../../flow/setup.tcl

read_db $::env(FAULT_INPUT)
set pin [get_pins u_cg_act.u_icg/CLK]
if {[llength $pin] != 1} {
  error "delay gate: no clock pin on u_cg_act.u_icg"
}
unset_dont_touch [get_cells u_cg_act.u_icg]
insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name fault_gate_delay -net_name fault_gate_delay
write_db $::env(FAULT_OUTPUT)
puts "delay gate: a delay cell ahead of u_cg_act.u_icg/CLK in $::env(FAULT_OUTPUT)"
