--- a/rtl/axbridge_tlb.sv
+++ b/rtl/axbridge_tlb.sv
@@ -212,6 +212,7 @@
     .wc_err_source  (wc_err_source),
     .wc_err_way     (wc_err_way),
     .wc_err_set     (wc_err_set),
+    .ret_mismatch   (dc_ret_result_mismatch),
     .l2_arr_valid   (l2_arr_valid),
     .l2_arr_write   (l2_arr_write),
     .l2_arr_macro   (l2_arr_macro),
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -26,6 +26,7 @@
   input  logic [3:0]  wc_err_source,
   input  logic [3:0]  wc_err_way,
   input  logic [7:0]  wc_err_set,
+  input  logic        ret_mismatch,       // dc_ret_result_mismatch
 
   output logic        l2_arr_valid,
   output logic        l2_arr_write,
@@ -54,13 +55,14 @@
   localparam logic [9:0] ARRAY_CMD      = 10'h007;
   localparam logic [9:0] ARRAY_RDATA_LO = 10'h008;
   localparam logic [9:0] ARRAY_RDATA_HI = 10'h009;
+  localparam logic [9:0] RET_MISMATCH_COUNT = 10'h00A;
 
   logic [9:0] word;
   logic       known;
   logic       write_access;
 
   assign word = cfg_req_addr[11:2];
-  assign known = (word <= ARRAY_RDATA_HI);
+  assign known = (word <= ARRAY_RDATA_HI) | (word == RET_MISMATCH_COUNT);
   assign write_access = cfg_req_valid & cfg_req_write & known;
 
   // CONTROL
@@ -141,6 +143,25 @@
     end
   end
 
+  // RETURN MISMATCH COUNT
+  // A clearing write wins, and a mismatch in its cycle is the first count.
+  // The clear and the saturation stay out of the adder, which keeps the
+  // address decode off the carry chain.
+  logic [15:0] mismatch_count;
+  logic        mismatch_clear;
+
+  assign mismatch_clear = write_access & (word == RET_MISMATCH_COUNT);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mismatch_count <= '0;
+    end else if (mismatch_clear) begin
+      mismatch_count <= {15'd0, ret_mismatch};
+    end else if (ret_mismatch && mismatch_count != 16'hFFFF) begin
+      mismatch_count <= mismatch_count + 16'd1;
+    end
+  end
+
   // ARRAY SELECT AND WRITE DATA
   logic [4:0]  array_macro;
   logic [7:0]  array_index;
@@ -223,6 +244,7 @@
       ARRAY_WDATA_HI: read_data = array_wdata[63:32];
       ARRAY_RDATA_LO: read_data = array_rdata[31:0];
       ARRAY_RDATA_HI: read_data = array_rdata[63:32];
+      RET_MISMATCH_COUNT: read_data = {16'd0, mismatch_count};
       default:        read_data = 32'd0;
     endcase
   end
