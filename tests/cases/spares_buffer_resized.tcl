# ============================================================================
# spares_buffer_resized.tcl : a spare buffer sized up by repair
# ============================================================================

# dont_touch would refuse the swap (ODB-0368), so it is cleared first, as
# by a stage that takes it off.
set inst [[ord::get_db_block] findInst spare_g0_buf]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
