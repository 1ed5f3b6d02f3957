# ==============================================================================
# drop_wo_valid_reset.sed  Removes the reset of the write-out valid flag
# ==============================================================================

# Applied to a copy of ime_write_buffer.sv. The flag behind wo_valid feeds
# back through the second-beat term, so without a reset it stays unknown.
/wo_valid_q <= 1'b0;/d
