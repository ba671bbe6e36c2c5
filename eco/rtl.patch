diff --git a/rtl/mcp_cfg.sv b/rtl/mcp_cfg.sv
index 4ca8fa0..a737309 100644
--- a/rtl/mcp_cfg.sv
+++ b/rtl/mcp_cfg.sv
@@ -20,6 +20,7 @@ module mcp_cfg (
   output logic [9:0]   reach_wr_group,
   output logic [63:0]  reach_wr_data,
   output logic         usage_clear_start,
+  output logic [63:0]  link_disable,
   input  logic         cell_accept,
   input  logic [4:0]   drop_inc,
   input  logic [2:0]   copy_inc,
@@ -39,6 +40,8 @@ module mcp_cfg (
   localparam logic [9:0] REG_FILL_CLASS1 = 10'h00D;
   localparam logic [9:0] REG_FILL_CLASS2 = 10'h00E;
   localparam logic [9:0] REG_FILL_CLASS3 = 10'h00F;
+  localparam logic [9:0] REG_LINK_DISABLE_LO = 10'h010;
+  localparam logic [9:0] REG_LINK_DISABLE_HI = 10'h011;
 
   logic        request_level;
   logic        request_prev;
@@ -51,8 +54,12 @@ module mcp_cfg (
   logic        write_reach_lo;
   logic        write_reach_hi;
   logic        write_reach_row;
+  logic        write_disable_lo;
+  logic        write_disable_hi;
   logic [31:0] reach_lo;
   logic [31:0] reach_hi;
+  logic [31:0] link_disable_lo;
+  logic [31:0] link_disable_hi;
   logic [31:0] cell_count;
   logic [31:0] drop_count;
   logic [31:0] copy_count;
@@ -118,6 +125,8 @@ module mcp_cfg (
   assign write_reach_lo = access_valid && access_write && access_addr == REG_REACH_LO;
   assign write_reach_hi = access_valid && access_write && access_addr == REG_REACH_HI;
   assign write_reach_row = access_valid && access_write && access_addr == REG_REACH_WRITE;
+  assign write_disable_lo = access_valid && access_write && access_addr == REG_LINK_DISABLE_LO;
+  assign write_disable_hi = access_valid && access_write && access_addr == REG_LINK_DISABLE_HI;
 
   mcp_clock_gate u_thresh_gate (
     .clk       (clk),
@@ -182,6 +191,28 @@ module mcp_cfg (
 
   assign reach_wr_data = {reach_hi, reach_lo};
 
+  // LINK DISABLE
+  // The enable is a multiplexer on D rather than a clock gate, because these
+  // registers were added to a finished clock tree, where a gate on a leaf
+  // would arrive late against the other sinks.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      link_disable_lo <= '0;
+    end else if (write_disable_lo) begin
+      link_disable_lo <= access_wdata;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      link_disable_hi <= '0;
+    end else if (write_disable_hi) begin
+      link_disable_hi <= access_wdata;
+    end
+  end
+
+  assign link_disable = {link_disable_hi, link_disable_lo};
+
   // Both pulses last one cycle. A clear command while a clear runs is dropped
   // here as well as in the init unit.
   always_ff @(posedge clk) begin
@@ -222,22 +253,32 @@ module mcp_cfg (
   end
 
   // READ AND ACKNOWLEDGE
+  // The release 1.0 read-back is kept whole as a net of its own, which reads
+  // 0 at the two link disable offsets, and the link disable words are ORed
+  // on behind it. The change then adds gates behind the release's read-back
+  // on its layout instead of building the whole read-back again.
+  (* keep *) logic [31:0] release_read_data;
+
   always_comb begin
     case (access_addr)
-      REG_FILL_THRESH: read_data = {8'd0, thresh3, thresh2, thresh1};
-      REG_REACH_LO: read_data = reach_lo;
-      REG_REACH_HI: read_data = reach_hi;
-      REG_CELL_COUNT: read_data = cell_count;
-      REG_DROP_COUNT: read_data = drop_count;
-      REG_COPY_COUNT: read_data = copy_count;
-      REG_FILL_CLASS0: read_data = fill_class[31:0];
-      REG_FILL_CLASS1: read_data = fill_class[63:32];
-      REG_FILL_CLASS2: read_data = fill_class[95:64];
-      REG_FILL_CLASS3: read_data = fill_class[127:96];
-      default: read_data = '0;
+      REG_FILL_THRESH: release_read_data = {8'd0, thresh3, thresh2, thresh1};
+      REG_REACH_LO: release_read_data = reach_lo;
+      REG_REACH_HI: release_read_data = reach_hi;
+      REG_CELL_COUNT: release_read_data = cell_count;
+      REG_DROP_COUNT: release_read_data = drop_count;
+      REG_COPY_COUNT: release_read_data = copy_count;
+      REG_FILL_CLASS0: release_read_data = fill_class[31:0];
+      REG_FILL_CLASS1: release_read_data = fill_class[63:32];
+      REG_FILL_CLASS2: release_read_data = fill_class[95:64];
+      REG_FILL_CLASS3: release_read_data = fill_class[127:96];
+      default: release_read_data = '0;
     endcase
   end
 
+  assign read_data = release_read_data
+                   | ({32{access_addr == REG_LINK_DISABLE_LO}} & link_disable_lo)
+                   | ({32{access_addr == REG_LINK_DISABLE_HI}} & link_disable_hi);
+
   always_ff @(posedge clk) begin
     if (rst || apb_rst_core) begin
       ack_toggle <= 1'b0;
diff --git a/rtl/mcp_link_in.sv b/rtl/mcp_link_in.sv
index e1c7fc7..0e768a5 100644
--- a/rtl/mcp_link_in.sv
+++ b/rtl/mcp_link_in.sv
@@ -3,6 +3,7 @@ module mcp_link_in (
   input  logic        clk,
   input  logic [63:0] link_live,
   input  logic [63:0] link_deq,
+  input  logic [63:0] link_disable,
   output logic [63:0] live,
   output logic [63:0] deq
 );
@@ -11,11 +12,13 @@ module mcp_link_in (
   logic [63:0] deq_edge;
 
   // These registers load every cycle, so they carry port values again after
-  // two cycles of any reset and need none of their own.
+  // two cycles of any reset and need none of their own. The disable mask is
+  // applied behind the edge register to keep the north input path as short as
+  // it was.
   always_ff @(posedge clk) begin
     live_edge <= link_live;
     deq_edge  <= link_deq;
-    live      <= live_edge;
+    live      <= live_edge & ~link_disable;
     deq       <= deq_edge;
   end
 
diff --git a/rtl/mcp_regs.sv b/rtl/mcp_regs.sv
index 79a13ae..f041d2f 100644
--- a/rtl/mcp_regs.sv
+++ b/rtl/mcp_regs.sv
@@ -40,6 +40,8 @@ module mcp_regs (
   localparam logic [9:0] REG_COPY_COUNT = 10'h00A;
   localparam logic [9:0] REG_FILL_CLASS0 = 10'h00C;
   localparam logic [9:0] REG_FILL_CLASS3 = 10'h00F;
+  localparam logic [9:0] REG_LINK_DISABLE_LO = 10'h010;
+  localparam logic [9:0] REG_LINK_DISABLE_HI = 10'h011;
 
   logic [9:0]  word;
   logic        started;        // transfer taken, response not yet given
@@ -88,6 +90,11 @@ module mcp_regs (
   assign start = apb_psel && !started;
   assign local_hit = word == REG_ID || word == REG_STATUS;
 
+  // The release 1.0 decode is kept whole as a net of its own, and the two
+  // link disable words are ORed on behind it, so that the change adds gates
+  // behind the release's decode on its layout.
+  (* keep *) logic release_core_hit;
+
   always_comb begin
     case (word)
       REG_CTRL,
@@ -97,11 +104,13 @@ module mcp_regs (
       REG_REACH_WRITE,
       REG_CELL_COUNT,
       REG_DROP_COUNT,
-      REG_COPY_COUNT: core_hit = 1'b1;
-      default: core_hit = word >= REG_FILL_CLASS0 && word <= REG_FILL_CLASS3;
+      REG_COPY_COUNT: release_core_hit = 1'b1;
+      default: release_core_hit = word >= REG_FILL_CLASS0 && word <= REG_FILL_CLASS3;
     endcase
   end
 
+  assign core_hit = release_core_hit || word == REG_LINK_DISABLE_LO || word == REG_LINK_DISABLE_HI;
+
   always_comb begin
     if (apb_pwrite) begin
       local_rdata = '0;
diff --git a/rtl/mcp_top.sv b/rtl/mcp_top.sv
index 64a4434..923e68c 100644
--- a/rtl/mcp_top.sv
+++ b/rtl/mcp_top.sv
@@ -126,6 +126,7 @@ module mcp_top #(
   logic [4:0]   drop_inc;
   logic [2:0]   copy_inc;
   logic [127:0] fill_class;
+  logic [63:0]  link_disable;
 
   mcp_cfg u_cfg (
     .clk               (group_clk[0]),
@@ -148,6 +149,7 @@ module mcp_top #(
     .reach_wr_group    (reach_wr_group),
     .reach_wr_data     (reach_wr_data),
     .usage_clear_start (usage_clear_start),
+    .link_disable      (link_disable),
     .cell_accept       (cell_accept),
     .drop_inc          (drop_inc),
     .copy_inc          (copy_inc),
@@ -183,11 +185,12 @@ module mcp_top #(
   logic [63:0] deq;
 
   mcp_link_in u_link_in (
-    .clk       (group_clk[0]),
-    .link_live (link_live),
-    .link_deq  (link_deq),
-    .live      (live),
-    .deq       (deq)
+    .clk          (group_clk[0]),
+    .link_live    (link_live),
+    .link_deq     (link_deq),
+    .link_disable (link_disable),
+    .live         (live),
+    .deq          (deq)
   );
 
   // INGRESS
