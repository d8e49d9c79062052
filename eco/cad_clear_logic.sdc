# ============================================================================
# cad_clear_logic.sdc  Arrival of the ECO gates' inputs in the released layout
# ============================================================================
# Units: ps. Arrivals after the clock edge at the slow corner, from the
# release 1.0 extraction, rounded up. The next-state nets arrive late, so
# the gates take them last.

create_clock -name virtual -period 909

set_input_delay -clock virtual 150 [all_inputs]
set_input_delay -clock virtual 350 [get_ports {core_reset arvalid araddr* state_enable*}]
set_input_delay -clock virtual 450 [get_ports {engine_pointer_d change_d}]
set_input_delay -clock virtual 550 [get_ports {blender_pointer_d state_d*}]
set_input_delay -clock virtual 620 [get_ports {rdata5_d job_mode_force0_d}]
set_input_delay -clock virtual 700 [get_ports {write_pointer_d}]

set_output_delay -clock virtual 50 [all_outputs]
