Mutant: the read mux has no case for RAILS, so 0x07 reads 0
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -136,7 +136,6 @@
       ADDR_PES_DROPS: read_value = pes_drops;
       ADDR_SECTORS: read_value = sectors;
       ADDR_LAST_LENGTH: read_value = last_length;
-      ADDR_RAILS: read_value = rails;
       default: read_value = '0;
     endcase
   end
