# ============================================================================
# metal_patch.tcl : release 2.1 reservation count, wired from spares
# ============================================================================

# The decision's written entry reaches the first forwarding register and
# the tag SRAMs' clearing gates on one net a bit. Bits 16 and 23 to 28 get
# new drivers from the spares below, and their old drivers feed the spares.
# The raise is taken from the written entry alone:
#   raise   = probe && entry[16] && entry[15:14] != TRANSIENT
#             && !(op == FLUSH && a way is written)
#   [28:23] = count + raise, which wraps at 63 where the flag falls
#   [16]    = entry[16] && !(raise && count == 63)
# Terms are named after their function: c0 to c5 are the old count bits
# 23 to 28, and a name ending in _n is a complement.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc forward_input {bit} {
  eco_pin_net "u_tag_pipe.f1_entry\[$bit\]\$_DFF_P_" D
}

set flag    [eco_split [forward_input 16] count_flag_old]
set state1  [forward_input 15]
set state0  [forward_input 14]
for {set bit 0} {$bit < 6} {incr bit} {
  set c$bit [eco_split [forward_input [expr {23 + $bit}]] count_c${bit}_old]
}
set probe [eco_pin_net {u_tag_pipe.p2_probe$_DFF_PP0_} Q]
set op1   [eco_pin_net {u_tag_pipe.p2_op[1]$_DFF_P_} Q]
set op0   [eco_pin_net {u_tag_pipe.p2_op[0]$_DFF_P_} Q]
set write [eco_pin_net {u_tag_pipe.f1_we$_DFF_PP0_} D]

# ----------------------------------------------------------------------------
# Raise condition, groups 1 and 2
# ----------------------------------------------------------------------------

eco_gate spare_g1_nand0  {A $op1 B $write}                count_flush_write_n
eco_gate spare_g1_mux    {A0 count_flush_write_n A1 $op0 S $op0} count_no_flush_write
eco_gate spare_g1_nand1  {A $probe B count_no_flush_write} count_raise_able_n
eco_gate spare_g2_nand0  {A $state1 B $state0}            count_settled
eco_gate spare_g2_nand1  {A $flag B count_settled}        count_reserved_n
eco_gate spare_g2_nor    {A count_raise_able_n B count_reserved_n} count_raise
eco_gate spare_g2_inv1   {A count_raise}                  count_raise_n
eco_gate spare_g2_inv0   {A $flag}                        count_flag_n

# ----------------------------------------------------------------------------
# Count at 63 and carries, groups 3, 4 and 10
# ----------------------------------------------------------------------------

eco_gate spare_g3_nand0  {A $c0 B $c1}                    count_c01_n
eco_gate spare_g3_nand1  {A $c2 B $c3}                    count_c23_n
eco_gate spare_g4_nand0  {A $c4 B $c5}                    count_c45_n
eco_gate spare_g3_nor    {A count_c01_n B count_c23_n}    count_c03
eco_gate spare_g3_inv0   {A count_c03}                    count_c03_n
eco_gate spare_g3_aoi21  {A1 count_c03_n A2 count_c03_n B1 count_c45_n} count_full
eco_gate spare_g3_aoi22  {A1 count_raise_n A2 count_raise_n B1 count_c01_n B2 count_c01_n} count_carry2
eco_gate spare_g2_aoi22  {A1 count_raise_n A2 count_raise_n B1 count_c03_n B2 count_c03_n} count_carry4
eco_gate spare_g10_nand0 {A count_raise B $c0}            count_carry1_n
eco_gate spare_g10_nand1 {A count_carry2 B $c2}           count_carry3_n
eco_gate spare_g10_oai21 {A1 count_c03 A2 count_c03 B1 $c4} count_c04_n
eco_gate spare_g10_nor   {A count_raise_n B count_c04_n}  count_carry5

# ----------------------------------------------------------------------------
# New entry bits
# ----------------------------------------------------------------------------

eco_gate spare_g2_aoi21  {A1 count_raise A2 count_full B1 count_flag_n} [forward_input 16]
eco_gate spare_g2_xor    {A $c0 B count_raise}            [forward_input 23]
eco_gate spare_g10_inv0  {A $c1}                          count_c1_n
eco_gate spare_g10_mux   {A0 count_c1_n A1 $c1 S count_carry1_n} [forward_input 24]
eco_gate spare_g4_xor    {A $c2 B count_carry2}           [forward_input 25]
eco_gate spare_g3_inv1   {A $c3}                          count_c3_n
eco_gate spare_g3_mux    {A0 count_c3_n A1 $c3 S count_carry3_n} [forward_input 26]
eco_gate spare_g1_xor    {A $c4 B count_carry4}           [forward_input 27]
eco_gate spare_g10_xor   {A $c5 B count_carry5}           [forward_input 28]
