# ============================================================================
# clear_taken_change.tcl  Gates of the taken-clear interrupt, by spare kind
# ============================================================================

# Signals of release 1.2 that the change reads, as a driver pin and the
# polarity wanted: 1 for the pin's own value, 0 for its complement. Any net
# of the driver's buffer and inverter tree with that polarity serves.
set change_signals {
    push_n          {u_loader._14593_/Y                  1}
    push_clear      {u_loader._12181_/Y                  1}
    core_reset      {u_core_reset.u_logic_select/Y       1}
    core_reset_n    {u_core_reset.u_logic_select/Y       0}
    axil_reset      {u_axil_reset.u_logic_select/Y       1}
    enable_write    {u_regs._1170_/Y                     1}
    enable_write_n  {u_regs._1170_/Y                     0}
    status_write    {u_regs._1176_/Y                     1}
    write_bit       {u_regs.write_data[3]$_DFFE_PP_/QN   0}
    write_bit_n     {u_regs.write_data[3]$_DFFE_PP_/QN   1}
    port_reset_n    {u_axil_reset.u_port_select/Y        0}
    irq_released    {u_regs._1329_/Y                     1}
    read_status     {u_regs._1235_/Y                     1}
    read_enable     {u_regs._1237_/Y                     1}
    read_value      {u_regs._1661_/Y                     1}
}

# Gates: name, spare kind, group, output net, input pins. An input is a
# signal above or the output of another gate or flip-flop. The two buffers on
# the held event pad the crossing into the register domain for hold: without
# them the fast corner left 4.2 ps of hold slack against the 28 ps of the
# crossing's uncertainty, on the extraction of the first layout.
set change_gates {
    take_first_n   NAND2x1 hold  {A push_clear      B first_qn}
    take_pulse     NOR2x1  hold  {A push_n          B take_first_n}
    first_d        AO22x1  hold  {A1 take_pulse     A2 core_reset_n  B1 take_pulse  B2 core_reset_n}
    second_d       NOR2x1  hold  {A first_qn        B core_reset}
    taken_held     NAND2x1 hold  {A first_qn        B second_qn}

    enable_next_n  AO22x1  state {A1 enable_write   A2 write_bit_n   B1 enable_write_n  B2 enable_qn}
    enable_d       NOR2x1  state {A axil_reset      B enable_next_n}
    status_keep    AOI22x1 state {A1 status_write   A2 write_bit     B1 status_qn  B2 status_qn}
    held_delay     BUFx2   state {A taken_held}
    held_late      BUFx2   state {A held_delay}
    status_next_n  NOR2x1  state {A status_keep     B held_late}
    status_d       NOR2x1  state {A axil_reset      B status_next_n}
    irq_term       NOR2x1  state {A status_next_n   B enable_next_n}

    irq_armed      AO22x1  irq   {A1 irq_relay      A2 port_reset_n  B1 irq_relay     B2 port_reset_n}
    irq_d          AO22x1  irq   {A1 irq_armed      A2 irq_armed     B1 irq_released  B2 irq_released}

    status_q       INVx2   read  {A status_qn}
    enable_q       INVx2   read  {A enable_qn}
    read_bit       AO22x1  read  {A1 read_status    A2 status_q      B1 read_enable  B2 enable_q}
    read_any_n     NOR2x1  read  {A read_value      B read_bit}
    read_any       INVx2   read  {A read_any_n}

    irq_relay      BUFx2   relay {A irq_term}
}

# Groups of repeaters, placed halfway between two groups. The irq register
# lies about 130 um of wire from the interrupt's state; driven by one NOR2 the
# wire reached 353 ps of slew at SS against the limit of 320 ps.
set change_relays {
    relay {state irq}
}

# Flip-flops: name, group, clock domain, D input, scan chain. The first core
# flip-flop joins the shortest core chain and the second another one; the
# register domain has one chain.
set change_flops {
    first   hold  core_clk first_d   shortest
    second  hold  core_clk second_d  other
    status  state axil_clk status_d  only
    enable  state axil_clk enable_d  only
}

# The patched RTL's registers that the flip-flops implement, as synthesis
# names them; the equivalence job's input gives the spares these names
set change_registers {
    first   {u_event_clear_taken.first$_SDFF_PP0_}
    second  {u_event_clear_taken.second$_SDFF_PP0_}
    status  {u_regs.irq_status[3]$_SDFF_PP0_}
    enable  {u_regs.irq_enable[3]$_SDFF_PP0_}
}

# Released pins that move to a gate's output: the irq register's input, and
# the read value of bit 3 into the read data register
set change_cuts {
    {u_regs.irq$_SDFF_PP0_ D}  irq_d
    {u_regs._1664_ A2} read_any
    {u_regs._1664_ A3} read_any
}
