diff -ru a/rtl/dmttx.sv b/rtl/dmttx.sv
--- a/rtl/dmttx.sv
+++ b/rtl/dmttx.sv
@@ -69,6 +69,7 @@
   logic             cfg_defaults;
   logic [7:0][6:0]  cfg_last_tone;
   logic [11:0]      cfg_out_gain;
+  logic             cfg_out_mute;
 
   // core state reported to the registers
   logic [2:0]       stat_active_profile;
@@ -108,6 +109,7 @@
     .cfg_defaults            (cfg_defaults),
     .cfg_last_tone           (cfg_last_tone),
     .cfg_out_gain            (cfg_out_gain),
+    .cfg_out_mute            (cfg_out_mute),
     .stat_active_profile     (stat_active_profile),
     .stat_active_valid       (stat_active_valid),
     .stat_pending_profile    (stat_pending_profile),
@@ -307,6 +309,7 @@
     .out_rd_addr  (out_rd_addr),
     .out_rd_data  (out_rd_data),
     .cfg_out_gain (cfg_out_gain),
+    .cfg_out_mute (cfg_out_mute),
     .dac_data     (dac_data),
     .dac_valid    (dac_valid),
     .dac_first    (dac_first),
diff -ru a/rtl/dmttx_cfg_cross.sv b/rtl/dmttx_cfg_cross.sv
--- a/rtl/dmttx_cfg_cross.sv
+++ b/rtl/dmttx_cfg_cross.sv
@@ -12,6 +12,7 @@
   input  logic            defaults,
   input  logic [7:0][6:0] last_tone,
   input  logic [11:0]     out_gain,
+  input  logic            out_mute,
 
   input  logic            core_clk,
   input  logic            core_rst,
@@ -21,7 +22,8 @@
   output logic            cfg_seq,
   output logic            cfg_defaults,
   output logic [7:0][6:0] cfg_last_tone,
-  output logic [11:0]     cfg_out_gain
+  output logic [11:0]     cfg_out_gain,
+  output logic            cfg_out_mute
 );
 
   // ---------------------------------------------------------------------------
@@ -40,6 +42,7 @@
   logic            send_defaults;
   logic [7:0][6:0] send_last_tone;
   logic [11:0]     send_out_gain;
+  logic            send_out_mute;
 
   // A set goes out after a change, after a register reset, and whenever the
   // core reports that it holds none, which is how a core reset is seen.
@@ -68,6 +71,7 @@
       send_defaults        <= defaults;
       send_last_tone       <= last_tone;
       send_out_gain        <= out_gain;
+      send_out_mute        <= out_mute;
     end
   end
 
@@ -115,12 +119,14 @@
       cfg_defaults        <= 1'b1;
       cfg_last_tone       <= {8{7'd127}};
       cfg_out_gain        <= 12'd100;
+      cfg_out_mute        <= 1'b0;
     end else if (take) begin
       cfg_pending_profile <= send_pending_profile;
       cfg_seq             <= send_seq;
       cfg_defaults        <= send_defaults;
       cfg_last_tone       <= send_last_tone;
       cfg_out_gain        <= send_out_gain;
+      cfg_out_mute        <= send_out_mute;
     end
   end
 
diff -ru a/rtl/dmttx_output.sv b/rtl/dmttx_output.sv
--- a/rtl/dmttx_output.sv
+++ b/rtl/dmttx_output.sv
@@ -15,6 +15,7 @@
   input  logic [3:0][63:0] out_rd_data,
 
   input  logic [11:0]      cfg_out_gain,
+  input  logic             cfg_out_mute,
 
   output logic [63:0]      dac_data,
   output logic             dac_valid,
@@ -167,6 +168,21 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Mute
+  // ---------------------------------------------------------------------------
+
+  // The mute is taken with the gain and held for the symbol. A muted beat
+  // reaches the DAC registers as no beat, which also keeps it from CLIP.
+  logic mute_held;
+  logic mute_now;
+
+  assign mute_now = gain_take[0] ? cfg_out_mute : mute_held;
+
+  always_ff @(posedge clk) begin
+    mute_held <= mute_now;
+  end
+
+  // ---------------------------------------------------------------------------
   // Scaling
   // ---------------------------------------------------------------------------
 
@@ -191,8 +207,8 @@
       beat_valid <= '0;
       beat_first <= '0;
     end else begin
-      beat_valid <= {beat_valid[4], tag_valid[3]};
-      beat_first <= {beat_first[4], tag_valid[3] & tag_first[3]};
+      beat_valid <= {beat_valid[4], tag_valid[3] & ~mute_now};
+      beat_first <= {beat_first[4], tag_valid[3] & tag_first[3] & ~mute_now};
     end
   end
 
diff -ru a/rtl/dmttx_regs.sv b/rtl/dmttx_regs.sv
--- a/rtl/dmttx_regs.sv
+++ b/rtl/dmttx_regs.sv
@@ -22,6 +22,7 @@
   output logic            cfg_defaults,
   output logic [7:0][6:0] cfg_last_tone,
   output logic [11:0]     cfg_out_gain,
+  output logic            cfg_out_mute,
 
   input  logic [2:0]      stat_active_profile,
   input  logic            stat_active_valid,
@@ -50,6 +51,7 @@
   localparam logic [15:0] ADDR_PROFILE_STATUS  = 16'h0003;
   localparam logic [15:0] ADDR_STATUS          = 16'h0004;
   localparam logic [15:0] ADDR_OUT_GAIN        = 16'h0005;
+  localparam logic [15:0] ADDR_OUT_MUTE        = 16'h0006;
 
   localparam logic [31:0] ID_VALUE             = 32'h444D_5431;
   localparam logic [11:0] OUT_GAIN_RESET       = 12'd100;
@@ -74,6 +76,7 @@
   logic       hit_pending_profile;
   logic       hit_status;
   logic       hit_out_gain;
+  logic       hit_out_mute;
   logic       hit_last_tone;
   logic       hit_tone;
   logic [2:0] last_tone_profile;
@@ -83,6 +86,7 @@
   assign hit_pending_profile = reg_addr == ADDR_PENDING_PROFILE;
   assign hit_status          = reg_addr == ADDR_STATUS;
   assign hit_out_gain        = reg_addr == ADDR_OUT_GAIN;
+  assign hit_out_mute        = reg_addr == ADDR_OUT_MUTE;
   assign hit_last_tone       = reg_addr[15:3] == 13'h0002;
   assign hit_tone            = reg_addr[15:10] == 6'b000100;
   assign last_tone_profile   = reg_addr[2:0];
@@ -164,6 +168,7 @@
 
   logic [2:0]      pending_profile;
   logic [11:0]     out_gain;
+  logic            out_mute;
   logic [7:0][6:0] last_tone;
   logic            config_change;
 
@@ -176,6 +181,7 @@
       seq             <= 1'b0;
       defaults        <= 1'b1;
       out_gain        <= OUT_GAIN_RESET;
+      out_mute        <= 1'b0;
       last_tone       <= {8{LAST_TONE_RESET}};
     end else begin
       if (pending_write) begin
@@ -186,13 +192,16 @@
       if (write & hit_out_gain) begin
         out_gain <= reg_wdata[11:0];
       end
+      if (write & hit_out_mute) begin
+        out_mute <= reg_wdata[0];
+      end
       if (write & hit_last_tone) begin
         last_tone[last_tone_profile] <= reg_wdata[6:0];
       end
     end
   end
 
-  assign config_change = pending_write | (write & (hit_out_gain | hit_last_tone));
+  assign config_change = pending_write | (write & (hit_out_gain | hit_out_mute | hit_last_tone));
 
   dmttx_cfg_cross u_cfg_cross (
     .clk                 (clk),
@@ -204,6 +213,7 @@
     .defaults            (defaults),
     .last_tone           (last_tone),
     .out_gain            (out_gain),
+    .out_mute            (out_mute),
     .core_clk            (core_clk),
     .core_rst            (core_rst),
     .cfg_load            (cfg_load),
@@ -212,7 +222,8 @@
     .cfg_seq             (cfg_seq),
     .cfg_defaults        (cfg_defaults),
     .cfg_last_tone       (cfg_last_tone),
-    .cfg_out_gain        (cfg_out_gain)
+    .cfg_out_gain        (cfg_out_gain),
+    .cfg_out_mute        (cfg_out_mute)
   );
 
   // ---------------------------------------------------------------------------
@@ -275,6 +286,9 @@
     if (hit_out_gain) begin
       read_value[11:0] = out_gain;
     end
+    if (hit_out_mute) begin
+      read_value[0] = out_mute;
+    end
     if (hit_last_tone) begin
       read_value[6:0] = last_tone[last_tone_profile];
     end
