diff --git a/rtl/ime_csr.sv b/rtl/ime_csr.sv
index 87834fe..2795bcd 100644
--- a/rtl/ime_csr.sv
+++ b/rtl/ime_csr.sv
@@ -227,15 +227,12 @@ module ime_csr #(
   // Read channel
   // --------------------------------------------------------------------------
 
+  // KEY0 to KEY3 are write-only. They stay mapped and read as zero with OKAY.
   always_comb begin
     case (read_word)
       CAPABILITY:  read_value = CAPABILITY_VALUE;
       CONTROL:     read_value = {31'd0, enable_q};
       STATUS:      read_value = status_value;
-      KEY0:        read_value = key[127:96];
-      KEY1:        read_value = key[95:64];
-      KEY2:        read_value = key[63:32];
-      KEY3:        read_value = key[31:0];
       ERROR_COUNT: read_value = {16'd0, error_count};
       SLOTS_USED:  read_value = {24'd0, slots_used};
       CREDITS:     read_value = {25'd0, credits};
