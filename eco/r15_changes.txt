# registers and clock gates that both netlists have and whose inputs the
# RTL patch changes: instance (a pattern over the patched netlist), pin
u_core/u_regs/g_side[*].measured[*]$_DFF* D          # the oldest block's count
u_core/u_regs/measured_valid[*]$_DFF* D              # any block in flight
u_core/u_regs/timer_running[*]$_DFF* D               # newest block staged
u_core/u_regs/g_side[*].u_cg_timer/u_cell GATE       # runs while its block is in flight
u_core/u_regs/reply_data[0]$_DFF* D                  # ID revision 2
u_core/u_regs/reply_data[1]$_DFF* D
u_core/u_magnitude/ping_first$_DFF* D                # also port block 0
u_tap/identification[28]$_DFF* D                     # IDCODE version 2
u_tap/identification[29]$_DFF* D
