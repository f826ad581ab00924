# release 2.1 on release 2.0's netlist: the motion interrupt and ID 0x42525503, in spare cells only

# signals of release 2.0 that the change reads
# A trace starts at a register's pin or a port and walks back through the driving cells, one input pin a step;
# each cell on the way must be of the master given, so a trace that meets another netlist stops the stage.
signal reset                {reg u_ahb.irq_done_q D {INVx1_ASAP7_75t_R A} {AO331x1_ASAP7_75t_R C}}
signal reset_n              {reg u_ahb.irq_en_q[0] D {AO32x1_ASAP7_75t_R A2}}
signal done_event_n         {reg u_ahb.irq_done_q D {INVx1_ASAP7_75t_R A} {AO331x1_ASAP7_75t_R A1}}
signal irq_en_write_n       {reg u_ahb.irq_en_q[0] D {AO32x1_ASAP7_75t_R A1}}
signal irq_en_write         {reg u_ahb.irq_en_q[0] D {AO32x1_ASAP7_75t_R B1}}
signal irq_status_write     {reg u_ahb.irq_done_q D {INVx1_ASAP7_75t_R A} {AO331x1_ASAP7_75t_R B3}}
signal hwdata_2             {input ahb_hwdata[2]}
signal read_phase           {output ahb_hrdata[1] {NOR2x2_ASAP7_75t_R A} {INVx2_ASAP7_75t_R A}}
signal id_select            {output ahb_hrdata[1] {NOR2x2_ASAP7_75t_R B} {AND5x1_ASAP7_75t_R E} {INVx1_ASAP7_75t_R A}}
signal irq_en_select_n      {output ahb_hrdata[1] {NOR2x2_ASAP7_75t_R B} {AND5x1_ASAP7_75t_R D} {OA22x2_ASAP7_75t_R A1}}
signal irq_status_select_n  {output ahb_hrdata[1] {NOR2x2_ASAP7_75t_R B} {AND5x1_ASAP7_75t_R D} {OA22x2_ASAP7_75t_R B1}}
signal irq_before           {output ahb_irq}
signal hrdata_0_before      {output ahb_hrdata[0]}
signal hrdata_2_before      {output ahb_hrdata[2]}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  signal motion_count_n_$bit [list reg "u_ahb.motion_count_q\[$bit\]" QN]
}

# new flip-flops: spares of chain 15 by the register slave, each on its own output QN, the inverse of its state
flop irq_en_2      spare_r0_c3_flop1  irq_en_2_d
flop irq_motion    spare_r0_c4_flop0  irq_motion_d
flop done_late     spare_r0_c4_flop1  done_late_d

# frame-end event one cycle late
gate NOR2x1_ASAP7_75t_L done_late_d {A reset B done_event_n}

# IRQ_EN[2]
gate NAND2x1_ASAP7_75t_L irq_en_keep_n {A irq_en_write_n B reset_n}
gate NOR2x1_ASAP7_75t_L irq_en_keep {A irq_en_2_n B irq_en_keep_n}
gate AO21x1_ASAP7_75t_L irq_en_2_d {A1 irq_en_write A2 hwdata_2 B irq_en_keep}

# MOTION_COUNT above 0
foreach pair {0 1 2 3 4 5} {
  gate NAND2x1_ASAP7_75t_L motion_count_any_$pair \
    [list A motion_count_n_[expr {2 * $pair}] B motion_count_n_[expr {2 * $pair + 1}]]
}
foreach quad {0 1 2} {
  gate NOR2x1_ASAP7_75t_L motion_count_none_$quad \
    [list A motion_count_any_[expr {2 * $quad}] B motion_count_any_[expr {2 * $quad + 1}]]
}
gate AO21x1_ASAP7_75t_L motion_count_none_low {A1 motion_count_none_0 A2 motion_count_none_1}

# IRQ_STATUS[2]: a set wins over a clear
gate AO21x1_ASAP7_75t_L motion_set_n {A1 motion_count_none_low A2 motion_count_none_2 B done_late_n}
gate AO21x1_ASAP7_75t_L motion_clear {A1 irq_status_write A2 hwdata_2}
gate OA21x2_ASAP7_75t_L motion_keep_n {A1 irq_motion_n A2 motion_clear B motion_set_n}
gate NOR2x1_ASAP7_75t_L irq_motion_d {A reset B motion_keep_n}

# interrupt
gate NOR2x1_ASAP7_75t_L irq_motion_enabled {A irq_motion_n B irq_en_2_n}
gate AO21x1_ASAP7_75t_L irq_after {A1 irq_motion_enabled A2 irq_motion_enabled B irq_before}

# read data: ID bit 0, IRQ_EN[2] and IRQ_STATUS[2]
# The read phase's AND3x1 already drives the whole read mux, and its slew passed 320 ps at SS with three far spare
# loads on it, so a spare buffer beside it drives them.
gate BUFx2_ASAP7_75t_L read_phase_far {A read_phase}
gate AO21x1_ASAP7_75t_L hrdata_0_after {A1 read_phase_far A2 id_select B hrdata_0_before}
gate NOR2x1_ASAP7_75t_L irq_en_2_read {A irq_en_2_n B irq_en_select_n}
gate NOR2x1_ASAP7_75t_L irq_motion_read {A irq_motion_n B irq_status_select_n}
gate AO21x1_ASAP7_75t_L hrdata_2_part {A1 irq_en_2_read A2 read_phase_far B hrdata_2_before}
gate AO21x1_ASAP7_75t_L hrdata_2_after {A1 irq_motion_read A2 read_phase_far B hrdata_2_part}

# the ports' own buffers take the new nets
output ahb_irq irq_after
output ahb_hrdata[0] hrdata_0_after
output ahb_hrdata[2] hrdata_2_after
