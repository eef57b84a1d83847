diff --git a/rtl/l1d.sv b/rtl/l1d.sv
index c194f10..2f0ea9c 100644
--- a/rtl/l1d.sv
+++ b/rtl/l1d.sv
@@ -147,8 +147,8 @@ module l1d
   logic [4:0]                            lose;
   logic                                  fill_dropped;
   logic                                  fill_orphan;
-  logic [1:0]                            fwd_valid_unused;
-  logic [1:0][255:0]                     fwd_data_unused;
+  logic [1:0]                            fwd_valid;
+  logic [1:0][255:0]                     fwd_data;
 
   logic [255:0]                          st_data_west;
   logic [31:0]                           st_be_west;
@@ -292,7 +292,9 @@ module l1d
   );
 
   // load ports
-  l1d_load_port u_load0 (
+  l1d_load_port #(
+    .FORWARD_NORTH (1'b1)
+  ) u_load0 (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
@@ -314,6 +316,8 @@ module l1d
     .lk_state      (lk0_state),
     .res_data      (res0_data),
     .res_err       (res0_err),
+    .fwd_valid     (fwd_valid[0]),
+    .fwd_data      (fwd_data[0]),
     .ret_valid     (ld0_ret_valid_q),
     .ret_ready     (ld0_ret_ready),
     .ret_data      (ld0_ret_data),
@@ -346,6 +350,8 @@ module l1d
     .lk_state      (lk1_state),
     .res_data      (res1_data),
     .res_err       (res1_err),
+    .fwd_valid     (fwd_valid[1]),
+    .fwd_data      (fwd_data[1]),
     .ret_valid     (ld1_ret_valid_q),
     .ret_ready     (ld1_ret_ready),
     .ret_data      (ld1_ret_data),
@@ -484,8 +490,8 @@ module l1d
     .lose          (lose),
     .fill_dropped  (fill_dropped),
     .fill_orphan   (fill_orphan),
-    .fwd_valid     (fwd_valid_unused),
-    .fwd_data      (fwd_data_unused)
+    .fwd_valid     (fwd_valid),
+    .fwd_data      (fwd_data)
   );
 
   // data banks, bank index = address bits 7:6
diff --git a/rtl/l1d_tag.sv b/rtl/l1d_tag.sv
index e7c2629..2170a61 100644
--- a/rtl/l1d_tag.sv
+++ b/rtl/l1d_tag.sv
@@ -108,7 +108,7 @@ module l1d_tag
   output logic         fill_dropped,
   output logic         fill_orphan,
 
-  // forwarding buses, one per load port, reserved for the final drop
+  // forwarding buses, one per load port
   output logic [1:0]        fwd_valid,
   output logic [1:0][255:0] fwd_data
 );
@@ -266,6 +266,7 @@ module l1d_tag
   logic [1:0]  ld_granted;
   logic [7:0]  ld_granted_set [2];
   logic [31:0] ld_granted_tag [2];
+  logic [1:0]  ld_granted_half;
   logic        st_granted_valid;
   logic [7:0]  st_granted_set;
   logic [1:0]  st_granted_way;
@@ -309,6 +310,7 @@ module l1d_tag
     .ld_valid      (ld_granted),
     .ld_set        (ld_granted_set),
     .ld_tag        (ld_granted_tag),
+    .ld_half       (ld_granted_half),
     .st_valid      (st_granted_valid),
     .st_set        (st_granted_set),
     .st_way_out    (st_granted_way),
@@ -460,54 +462,71 @@ module l1d_tag
     .wdata (copy_wdata[1]),
     .rdata (copy_rdata[1][3])
   );
-  // tag compare
+  // tag compare and forwarding match
   logic [ENTRIES-1:0] pending_valid [2];
   logic [7:0]         pending_set [ENTRIES];
   logic [1:0]         pending_way [ENTRIES];
   logic [31:0]        pending_tag [ENTRIES];
   logic [1:0]         pending_state [ENTRIES];
   logic [7:0]         lk_set [2];
+  logic [1:0]         forward_halves [ENTRIES];
+  logic [ENTRIES-1:0] write_half0;
+  logic [ENTRIES-1:0] write_half1;
+  logic [ENTRIES-1:0] forward_half0 [2];
+  logic [ENTRIES-1:0] forward_half1 [2];
 
   l1d_tag_lookup #(
     .ENTRIES (ENTRIES)
   ) u_lookup0 (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .gnt_valid     (ld_granted[0]),
-    .gnt_set       (ld_granted_set[0]),
-    .gnt_tag       (ld_granted_tag[0]),
-    .pending_valid (pending_valid[0]),
-    .pending_set   (pending_set),
-    .pending_way   (pending_way),
-    .pending_tag   (pending_tag),
-    .pending_state (pending_state),
-    .rdata         (copy_rdata[0]),
-    .lk_valid      (lk0_valid),
-    .lk_hit        (lk0_hit),
-    .lk_way        (lk0_way),
-    .lk_state      (lk0_state),
-    .lk_set        (lk_set[0])
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .gnt_valid      (ld_granted[0]),
+    .gnt_set        (ld_granted_set[0]),
+    .gnt_tag        (ld_granted_tag[0]),
+    .gnt_half       (ld_granted_half[0]),
+    .pending_valid  (pending_valid[0]),
+    .pending_set    (pending_set),
+    .pending_way    (pending_way),
+    .pending_tag    (pending_tag),
+    .pending_state  (pending_state),
+    .forward_halves (forward_halves),
+    .write_half0    (write_half0),
+    .write_half1    (write_half1),
+    .rdata          (copy_rdata[0]),
+    .lk_valid       (lk0_valid),
+    .lk_hit         (lk0_hit),
+    .lk_way         (lk0_way),
+    .lk_state       (lk0_state),
+    .lk_set         (lk_set[0]),
+    .forward_half0  (forward_half0[0]),
+    .forward_half1  (forward_half1[0])
   );
 
   l1d_tag_lookup #(
     .ENTRIES (ENTRIES)
   ) u_lookup1 (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .gnt_valid     (ld_granted[1]),
-    .gnt_set       (ld_granted_set[1]),
-    .gnt_tag       (ld_granted_tag[1]),
-    .pending_valid (pending_valid[1]),
-    .pending_set   (pending_set),
-    .pending_way   (pending_way),
-    .pending_tag   (pending_tag),
-    .pending_state (pending_state),
-    .rdata         (copy_rdata[1]),
-    .lk_valid      (lk1_valid),
-    .lk_hit        (lk1_hit),
-    .lk_way        (lk1_way),
-    .lk_state      (lk1_state),
-    .lk_set        (lk_set[1])
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .gnt_valid      (ld_granted[1]),
+    .gnt_set        (ld_granted_set[1]),
+    .gnt_tag        (ld_granted_tag[1]),
+    .gnt_half       (ld_granted_half[1]),
+    .pending_valid  (pending_valid[1]),
+    .pending_set    (pending_set),
+    .pending_way    (pending_way),
+    .pending_tag    (pending_tag),
+    .pending_state  (pending_state),
+    .forward_halves (forward_halves),
+    .write_half0    (write_half0),
+    .write_half1    (write_half1),
+    .rdata          (copy_rdata[1]),
+    .lk_valid       (lk1_valid),
+    .lk_hit         (lk1_hit),
+    .lk_way         (lk1_way),
+    .lk_state       (lk1_state),
+    .lk_set         (lk_set[1]),
+    .forward_half0  (forward_half0[1]),
+    .forward_half1  (forward_half1[1])
   );
 
   // replacement and dirty state
@@ -574,21 +593,23 @@ module l1d_tag
     .beat_data   (beat_data)
   );
 
-  // reload buffer data
-  logic [ENTRIES-1:0] write_half0;
-  logic [ENTRIES-1:0] write_half1;
-
+  // reload buffer data and forwarding registers
   l1d_tag_reload_data #(
     .ENTRIES (ENTRIES)
   ) u_reload_data (
-    .clk         (clk),
-    .scan_en     (scan_en),
-    .write_half0 (write_half0),
-    .write_half1 (write_half1),
-    .beat_data   (beat_data),
-    .load        (rl_grant),
-    .load_select (rl_select),
-    .rl_data     (rl_data)
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .write_half0   (write_half0),
+    .write_half1   (write_half1),
+    .beat_data     (beat_data),
+    .load          (rl_grant),
+    .load_select   (rl_select),
+    .rl_data       (rl_data),
+    .forward_half0 (forward_half0),
+    .forward_half1 (forward_half1),
+    .fwd_valid     (fwd_valid),
+    .fwd_data      (fwd_data)
   );
 
   // reload copies, one register for two banks
@@ -712,6 +733,7 @@ module l1d_tag
     .pending_way     (pending_way),
     .pending_tag     (pending_tag),
     .pending_state   (pending_state),
+    .forward_halves  (forward_halves),
     .rl_valid        (rl_request),
     .rl_select       (rl_select),
     .rl_set          (rl_set),
@@ -752,9 +774,13 @@ module l1d_tag
     .fill_orphan     (fill_orphan)
   );
 
-  // reserved pins and scan
-  assign fwd_valid = '0;
-  assign fwd_data = '0;
+  // forwarding buses zero while idle
+  for (genvar p = 0; p < 2; p++) begin : g_forward_check
+    forward_zero_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !fwd_valid[p] |-> (fwd_data[p] == '0));
+    forward_zero_in_reset: assert property (@(posedge clk) !rst_n |=> (!fwd_valid[p] && fwd_data[p] == '0));
+  end
+
+  // scan
   assign scan_out = '0;
 
   logic unused_inputs;
diff --git a/rtl/tag/l1d_tag_grant.sv b/rtl/tag/l1d_tag_grant.sv
index a891021..9609adc 100644
--- a/rtl/tag/l1d_tag_grant.sv
+++ b/rtl/tag/l1d_tag_grant.sv
@@ -41,6 +41,7 @@ module l1d_tag_grant
   output logic [1:0]   ld_valid,
   output logic [7:0]   ld_set [2],
   output logic [31:0]  ld_tag [2],
+  output logic [1:0]   ld_half,
   output logic         st_valid,
   output logic [7:0]   st_set,
   output logic [1:0]   st_way_out,
@@ -150,6 +151,7 @@ module l1d_tag_grant
     for (int p = 0; p < 2; p++) begin
       ld_set[p] <= ld_addr[p][13:6];
       ld_tag[p] <= ld_addr[p][45:14];
+      ld_half[p] <= ld_addr[p][5];
     end
     st_set <= st_addr[13:6];
     st_way_out <= st_way;
diff --git a/rtl/tag/l1d_tag_line_ctl.sv b/rtl/tag/l1d_tag_line_ctl.sv
index 4d4df6f..e1e6c4b 100644
--- a/rtl/tag/l1d_tag_line_ctl.sv
+++ b/rtl/tag/l1d_tag_line_ctl.sv
@@ -47,6 +47,9 @@ module l1d_tag_line_ctl
   output logic [31:0]        pending_tag [ENTRIES],
   output logic [1:0]         pending_state [ENTRIES],
 
+  // halves that a load missing the tags may take from each entry
+  output logic [1:0]         forward_halves [ENTRIES],
+
   // reload write request
   output logic               rl_valid,
   output logic [ENTRIES-1:0] rl_select,
@@ -417,6 +420,21 @@ module l1d_tag_line_ctl
     end
   end
 
+  // forwarding sources, from the beat to the reload grant
+  // A poisoned half is never offered, because the forwarding bus has no error
+  // bit. Its loads miss and read the poisoned word after the fill notice.
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      forward_halves[e] = '0;
+      if (state[e] == HALF) begin
+        forward_halves[e][first_half[e]] = 1'b1;
+      end else if (state[e] inside {WAIT, LOOK, EVICT, EVICT_WAIT, DRAIN, CASTOUT, CASTOUT_WAIT, RELOAD}) begin
+        forward_halves[e] = 2'b11;
+      end
+      forward_halves[e] = forward_halves[e] & ~poison[e];
+    end
+  end
+
   // line events, at most one evict notice awaiting its done pulse
   logic               evict_open;
   logic               ln_free;
diff --git a/rtl/tag/l1d_tag_lookup.sv b/rtl/tag/l1d_tag_lookup.sv
index 61548bc..b4db1bc 100644
--- a/rtl/tag/l1d_tag_lookup.sv
+++ b/rtl/tag/l1d_tag_lookup.sv
@@ -10,6 +10,7 @@ module l1d_tag_lookup
   input  logic        gnt_valid,
   input  logic [7:0]  gnt_set,
   input  logic [31:0] gnt_tag,
+  input  logic        gnt_half,
 
   // reload entries whose tag this copy does not hold yet
   input  logic [ENTRIES-1:0] pending_valid,
@@ -18,6 +19,11 @@ module l1d_tag_lookup
   input  logic [31:0]        pending_tag [ENTRIES],
   input  logic [1:0]         pending_state [ENTRIES],
 
+  // reload entries that can forward, and the writes of their halves
+  input  logic [1:0]         forward_halves [ENTRIES],
+  input  logic [ENTRIES-1:0] write_half0,
+  input  logic [ENTRIES-1:0] write_half1,
+
   // tag sram output, one word per way
   input  logic [33:0] rdata [WAYS],
 
@@ -25,7 +31,11 @@ module l1d_tag_lookup
   output logic        lk_hit,
   output logic [1:0]  lk_way,
   output logic [1:0]  lk_state,
-  output logic [7:0]  lk_set
+  output logic [7:0]  lk_set,
+
+  // entry half to forward, read in the next cycle
+  output logic [ENTRIES-1:0] forward_half0,
+  output logic [ENTRIES-1:0] forward_half1
 );
 
   logic             read_valid;
@@ -117,4 +127,55 @@ module l1d_tag_lookup
     lk_set <= read_set;
   end
 
+  // forwarding match, in the read cycle like the pending tags
+  logic [ENTRIES-1:0] match_d;
+  logic [ENTRIES-1:0] match_first;
+
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      match_d[e] = gnt_valid && pending_set[e] == gnt_set && pending_tag[e] == gnt_tag &&
+                   forward_halves[e][gnt_half];
+    end
+    match_first = '0;
+    for (int e = ENTRIES - 1; e >= 0; e--) begin
+      if (match_d[e]) begin
+        match_first = '0;
+        match_first[e] = 1'b1;
+      end
+    end
+  end
+
+  // match carried to the lookup result, kept for a miss
+  // A matched half that is written again before its read belongs to a new
+  // line, which only a dropped second copy of a line can bring in so soon.
+  // Such a load returns its miss.
+  logic [ENTRIES-1:0] compare_match;
+  logic               compare_half;
+  logic [ENTRIES-1:0] compare_keep;
+  logic [ENTRIES-1:0] result_match;
+  logic               result_half;
+  logic [ENTRIES-1:0] result_keep;
+
+  assign compare_keep = compare_match & ~(compare_half ? write_half1 : write_half0);
+  assign result_keep = result_match & ~(result_half ? write_half1 : write_half0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      compare_match <= '0;
+      result_match <= '0;
+      forward_half0 <= '0;
+      forward_half1 <= '0;
+    end else begin
+      compare_match <= match_first;
+      result_match <= compare_keep;
+      forward_half0 <= (lk_hit || result_half) ? '0 : result_keep;
+      forward_half1 <= (lk_hit || !result_half) ? '0 : result_keep;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    compare_half <= gnt_half;
+    result_half <= compare_half;
+  end
+
 endmodule
diff --git a/rtl/tag/l1d_tag_reload_data.sv b/rtl/tag/l1d_tag_reload_data.sv
index 27018da..9bf95ca 100644
--- a/rtl/tag/l1d_tag_reload_data.sv
+++ b/rtl/tag/l1d_tag_reload_data.sv
@@ -3,6 +3,7 @@ module l1d_tag_reload_data #(
   parameter int COPIES = 2
 ) (
   input  logic         clk,
+  input  logic         rst_n,
   input  logic         scan_en,
 
   // beat from the fill port register
@@ -13,67 +14,124 @@ module l1d_tag_reload_data #(
   // reload grant loads the write data
   input  logic         load,
   input  logic [ENTRIES-1:0] load_select,
-  output logic [COPIES-1:0][511:0] rl_data
+  output logic [COPIES-1:0][511:0] rl_data,
+
+  // forwarding per load port, entry half chosen in the cycle before
+  input  logic [ENTRIES-1:0] forward_half0 [2],
+  input  logic [ENTRIES-1:0] forward_half1 [2],
+  output logic [1:0]         fwd_valid,
+  output logic [1:0][255:0]  fwd_data
 );
 
-  logic [255:0] half0 [ENTRIES];
-  logic [255:0] half1 [ENTRIES];
-  logic [ENTRIES-1:0] half0_clk;
-  logic [ENTRIES-1:0] half1_clk;
-  logic               out_clk;
-  logic [511:0]       selected;
+  // The entries are kept once for each half of the bank column, beside that
+  // half's reload pins and forwarding register, and only the beat crosses
+  // the partition's middle. With one set, the reload and forwarding selects
+  // took about 1,950 nets across the column north of port 0's forwarding
+  // pins, against 1,659 tracks. A reload copy is then its entry, selected by
+  // a register loaded at the grant: the entry is written again only after
+  // its fill notice, at least four cycles after the reload write's grant.
+  logic [255:0]       half0 [COPIES][ENTRIES];
+  logic [255:0]       half1 [COPIES][ENTRIES];
+  logic               select_clk;
+  logic [ENTRIES-1:0] select_q;
 
-  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
-    clock_gate u_half0_gate (
-      .clk         (clk),
-      .enable      (write_half0[e]),
-      .test_enable (scan_en),
-      .gated_clk   (half0_clk[e])
-    );
+  for (genvar c = 0; c < COPIES; c++) begin : g_copy
+    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
+      logic         half0_clk;
+      logic         half1_clk;
+      logic [255:0] half0_q;
+      logic [255:0] half1_q;
 
-    clock_gate u_half1_gate (
-      .clk         (clk),
-      .enable      (write_half1[e]),
-      .test_enable (scan_en),
-      .gated_clk   (half1_clk[e])
-    );
+      clock_gate u_half0_gate (
+        .clk         (clk),
+        .enable      (write_half0[e]),
+        .test_enable (scan_en),
+        .gated_clk   (half0_clk)
+      );
 
-    logic [255:0] half0_q;
-    logic [255:0] half1_q;
+      clock_gate u_half1_gate (
+        .clk         (clk),
+        .enable      (write_half1[e]),
+        .test_enable (scan_en),
+        .gated_clk   (half1_clk)
+      );
 
-    always_ff @(posedge half0_clk[e]) begin
-      half0_q <= beat_data;
-    end
+      always_ff @(posedge half0_clk) begin
+        half0_q <= beat_data;
+      end
 
-    always_ff @(posedge half1_clk[e]) begin
-      half1_q <= beat_data;
+      always_ff @(posedge half1_clk) begin
+        half1_q <= beat_data;
+      end
+
+      assign half0[c][e] = half0_q;
+      assign half1[c][e] = half1_q;
     end
 
-    assign half0[e] = half0_q;
-    assign half1[e] = half1_q;
+    always_comb begin
+      rl_data[c] = '0;
+      for (int e = 0; e < ENTRIES; e++) begin
+        rl_data[c] = rl_data[c] | ({512{select_q[e]}} & {half1[c][e], half0[c][e]});
+      end
+    end
   end
 
-  clock_gate u_out_gate (
+  clock_gate u_select_gate (
     .clk         (clk),
     .enable      (load),
     .test_enable (scan_en),
-    .gated_clk   (out_clk)
+    .gated_clk   (select_clk)
   );
 
-  always_comb begin
-    selected = '0;
-    for (int e = 0; e < ENTRIES; e++) begin
-      selected = selected | ({512{load_select[e]}} & {half1[e], half0[e]});
-    end
+  always_ff @(posedge select_clk) begin
+    select_q <= load_select;
   end
 
-  // One register for each half of the bank column, placed between its two
-  // banks. A single register for all four banks missed its output budget by
-  // 313 ps at the far ends of the partition.
-  for (genvar c = 0; c < COPIES; c++) begin : g_copy
-    always_ff @(posedge out_clk) begin
-      rl_data[c] <= selected;
+  // forwarding registers
+  // Each bus is ORed into its port's return, so it must be zero whenever
+  // fwd_valid is low. A register is clocked while it forwards, once more to
+  // clear, and in every reset cycle, with the select masked by rst_n.
+  for (genvar p = 0; p < 2; p++) begin : g_forward
+    logic [ENTRIES-1:0] take_half0;
+    logic [ENTRIES-1:0] take_half1;
+    logic               forward;
+    logic               forward_clk;
+    logic [255:0]       forward_data;
+    logic               valid_q;
+    logic [255:0]       data_q;
+
+    assign take_half0 = forward_half0[p] & {ENTRIES{rst_n}};
+    assign take_half1 = forward_half1[p] & {ENTRIES{rst_n}};
+    assign forward = |{take_half1, take_half0};
+
+    always_comb begin
+      forward_data = '0;
+      for (int e = 0; e < ENTRIES; e++) begin
+        forward_data = forward_data | ({256{take_half0[e]}} & half0[p][e]) | ({256{take_half1[e]}} & half1[p][e]);
+      end
+    end
+
+    clock_gate u_forward_gate (
+      .clk         (clk),
+      .enable      (forward | valid_q | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (forward_clk)
+    );
+
+    always_ff @(posedge forward_clk) begin
+      data_q <= forward_data;
     end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        valid_q <= 1'b0;
+      end else begin
+        valid_q <= forward;
+      end
+    end
+
+    assign fwd_valid[p] = valid_q;
+    assign fwd_data[p] = data_q;
   end
 
 endmodule
diff --git a/rtl/top/l1d_load_port.sv b/rtl/top/l1d_load_port.sv
index 37252dc..67662a5 100644
--- a/rtl/top/l1d_load_port.sv
+++ b/rtl/top/l1d_load_port.sv
@@ -1,4 +1,6 @@
-module l1d_load_port (
+module l1d_load_port #(
+  parameter bit FORWARD_NORTH = 1'b0
+) (
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 scan_en,
@@ -31,6 +33,10 @@ module l1d_load_port (
   input  logic [3:0][255:0]    res_data,
   input  logic [3:0]           res_err,
 
+  // forwarding bus from u_tag, zero when idle
+  input  logic                 fwd_valid,
+  input  logic [255:0]         fwd_data,
+
   // return port
   output logic                 ret_valid,
   input  logic                 ret_ready,
@@ -57,6 +63,7 @@ module l1d_load_port (
   logic [4:0]          lookup2;
   logic [255:0]        merged_data;
   logic                merged_err;
+  logic                merged_hit;
   logic [RETURN_W-1:0] ret_entry;
   logic                out_free;
   logic                request_valid;
@@ -193,8 +200,33 @@ module l1d_load_port (
     .pair_err   (south_err)
   );
 
-  assign merged_data = north_data | south_data;
-  assign merged_err = north_err | south_err;
+  // forwarding bus
+  // Port 0's bus arrives by the north channel and joins the north pair in a
+  // kept module of its own, so that only one bus runs south to the return
+  // register. Port 1's bus arrives by the middle channel beside that register.
+  if (FORWARD_NORTH) begin : g_forward_north
+    logic [255:0] joined_data;
+    logic         joined_err;
+
+    (* keep_hierarchy *)
+    l1d_return_pair u_forward (
+      .upper_data (north_data),
+      .upper_err  (north_err),
+      .lower_data (fwd_data),
+      .lower_err  (1'b0),
+      .pair_data  (joined_data),
+      .pair_err   (joined_err)
+    );
+
+    assign merged_data = joined_data | south_data;
+    assign merged_err = joined_err | south_err;
+  end else begin : g_forward_middle
+    assign merged_data = north_data | south_data | fwd_data;
+    assign merged_err = north_err | south_err;
+  end
+
+  // a forwarded load keeps its miss in the lookup, so way and state stay 0
+  assign merged_hit = lookup2[4] | fwd_valid;
 
   // return queue, captured at edge 6
   bypass_queue #(
@@ -206,7 +238,7 @@ module l1d_load_port (
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .in_valid  (lookup_valid2),
-    .in_data   ({merged_err, lookup2, merged_data}),
+    .in_data   ({merged_err, merged_hit, lookup2[3:0], merged_data}),
     .out_valid (ret_valid),
     .out_ready (ret_ready),
     .out_data  (ret_entry)
@@ -218,4 +250,6 @@ module l1d_load_port (
   assign ret_hit = ret_entry[260];
   assign ret_err = ret_entry[261];
 
+  forward_with_miss: assert property (@(posedge clk) disable iff (!rst_n) fwd_valid |-> (lookup_valid2 && !lookup2[4]));
+
 endmodule
