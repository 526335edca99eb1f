# CLOCK ROOT
# The root buffer stands at the clock pin, with the divider gate and the top's own gates beside it. The gates
# take SLVT, as the trunk does, so that the gated and free trunks keep the same ratio of FF to SS delay.
set root_buffer BUFx16f_ASAP7_75t_SL
set root_gate_master ICGx2_ASAP7_75t_SL
set root_gates {u_clock/u_ctrl_gate/u_cell u_clock/u_data_gate/u_cell u_clock/u_intake_gate/u_cell}
set clock_min_layer M4

# TRUNK
# Each trunk leaves the root down the west strip, turns east at the middle of the band and runs as far as its
# farthest sink, with a buffer every trunk_step um. Sinks are tapped from the trunk buffer of their stretch.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 65.0
set tap_buffer BUFx12_ASAP7_75t_SL

# LEAF TREES
# Below each tap the tree builder makes leaves of at most 12 sinks within 25 um, as in the partitions. A leaf
# takes BUFx8 at the least: on the fourth layout a leaf of the completion queue's gate gave 61.1 ps of clock
# pin slew at TT, against 60 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set sink_cluster_size 12
set sink_cluster_diameter 25

# A clock gate of the top with more registers than this drives them through a buffer with a tree of its own.
set gate_fanout_limit 12
set gate_buffer BUFx12_ASAP7_75t_SL

# BALANCE
# Every branch meets the latest partition port, counted with its partition's mean flop insertion, by delay
# cells at its head. The two cells shrink by different shares from SS to FF; each comes with its delay at SS
# and FF in ps, driving the next delay cell.
set delay_cells {BUFx4_ASAP7_75t_SL {21 13} BUFx2_ASAP7_75t_R {26 14}}
set shared_delay_cell BUFx4_ASAP7_75t_SL
set balance_rounds 8
set route_balance_rounds 3
