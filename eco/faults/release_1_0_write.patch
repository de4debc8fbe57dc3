deliberate test bug: the write enable of release 1.0, which writes the register that the access phase names
when the word address moves between the APB phases; applied after eco/ctr_apb_regs.patch, the bench run apb must fail

--- a/rtl/ctr_apb_regs.sv
+++ b/rtl/ctr_apb_regs.sv
@@ -83,7 +83,6 @@
   logic        error;
   logic [31:0] read_value;
   logic        setup;
-  logic [9:0]  setup_word;
   logic        write;
 
   // address decode
@@ -211,16 +210,8 @@
     end
   end
 
-  // word address of the last setup phase: APB3 sets up every transfer, so it is loaded before any access phase
-  // reads it and needs no reset
-  always_ff @(posedge pclk) begin
-    if (setup) begin
-      setup_word <= word;
-    end
-  end
-
   // access phase: write lands at the completing edge
-  assign write          = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr && word == setup_word;
+  assign write          = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr;
   assign take           = write && word == ADDR_CTRL && apb_pwdata[1:0] != 2'b00;
   assign take_apply     = apb_pwdata[0];
   assign take_clear_err = apb_pwdata[1];
