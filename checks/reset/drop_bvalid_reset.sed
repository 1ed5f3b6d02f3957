# ==============================================================================
# drop_bvalid_reset.sed  Removes the reset of the AXI write response flag
# ==============================================================================

# Applied to a copy of ime_csr.sv. The flag behind s_axi_bvalid holds its
# value until s_axi_bready, so without a reset it stays unknown.
/if (reset) begin/,/end/{
  /write_response_q <= 1'b0;/d
}
