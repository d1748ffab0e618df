# The group is taken beside the data bit's register, about 65 um west of the compare stage's control
# registers, so that the response data's path into it gains two gates and no long wire. That path had
# 192 ps of setup at SS before the change, the least of the script's endpoints.
eco_anchor {u_result.resp_data[0]$_DFF_P_}

# EQUATIONS
# Spares: FLOP 1, NOR2 2, NAND2 2, AOI21 1, OAI21 1, AO22 1, INV 1 of one group, and a BUF beside the
# reset register.
#
# qn:R is the inverse of register R, d:R the D input of R before the change.
#
# Cell                  Kind   Output
# u_result.parity_seen  FLOP   QN = ~parity_seen, D = parity_next
# op2_and_op0           NOR2   cfg_op[2] & cfg_op[0]
# not_status_op         NAND2  ~(cfg_op == 5)
# status_read           NOR2   compare_cfg & (cfg_op == 5)
# rst_drive             BUF    ~rst, a copy of qn:rst$_DFF_P_
# hold_or_reset         AOI21  ~status_read & (parity_seen | rst)
# parity_next           AO22   (d:resp_valid & d:resp_parity_error) | (~rst & hold_or_reset)
# keep_or_status        NAND2  ~status_read | parity_seen
# resp_data_0_next_n    OAI21  ~((status_read | d:resp_data[0]) & keep_or_status)
# resp_data_0_next      INV    status_read ? parity_seen : d:resp_data[0]
#
# With d:resp_valid = ~rst & compare_lookup and d:resp_parity_error = ~rst & |parity_error, parity_next is
# ~rst & ((compare_lookup & |parity_error) | (parity_seen & ~status_read)), the trial RTL's next state.

# NETS
eco_net parity_seen_n
eco_net parity_next
eco_net op2_and_op0
eco_net not_status_op
eco_net status_read
eco_net hold_or_reset
eco_net keep_or_status
eco_net resp_data_0_next_n
eco_net resp_data_0_next

# STATUS READ DECODE
eco_cell op2_and_op0 NOR2 {A qn:in_cfg_op[2]$_DFF_P_ B qn:in_cfg_op[0]$_DFF_P_ Y net:op2_and_op0}
eco_cell not_status_op NAND2 {A net:op2_and_op0 B qn:in_cfg_op[1]$_DFF_P_ Y net:not_status_op}
eco_cell status_read NOR2 {A net:not_status_op B qn:u_result.compare_cfg$_DFF_P_ Y net:status_read}

# PARITY STATUS FLOP
# The bank's reset register drives the root gate's enable, whose setup had 53 ps at SS. Taken straight
# from its QN, the two new loads left it 8.8 ps, so a spare buffer beside the register drives them.
eco_anchor {rst$_DFF_P_}
eco_net rst_n_copy
eco_cell rst_drive BUF {A qn:rst$_DFF_P_ Y net:rst_n_copy}
eco_anchor {u_result.resp_data[0]$_DFF_P_}
eco_cell hold_or_reset AOI21 {A1 net:parity_seen_n A2 net:rst_n_copy B net:status_read Y net:hold_or_reset}
eco_cell parity_next AO22 {A1 d:u_result.resp_valid$_DFF_P_ A2 d:u_result.resp_parity_error$_DFF_P_
    B1 net:rst_n_copy B2 net:hold_or_reset Y net:parity_next}
# The flop's label is the trial RTL's register, for the register pairing of the equivalence check. It
# takes the ungated clock from the leaf of the bank's reset register.
eco_cell u_result.parity_seen FLOP {CLK {clk:rst$_DFF_P_} D net:parity_next QN net:parity_seen_n}

# RESPONSE DATA BIT 0
eco_cell keep_or_status NAND2 {A net:status_read B net:parity_seen_n Y net:keep_or_status}
eco_cell resp_data_0_next_n OAI21 {A1 net:status_read A2 d:u_result.resp_data[0]$_DFF_P_ B net:keep_or_status
    Y net:resp_data_0_next_n}
eco_cell resp_data_0_next INV {A net:resp_data_0_next_n Y net:resp_data_0_next}
eco_connect {u_result.resp_data[0]$_DFF_P_} D net:resp_data_0_next
