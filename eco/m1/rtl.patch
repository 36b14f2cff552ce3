diff --git a/rtl/fmt_frame_packer.sv b/rtl/fmt_frame_packer.sv
index f28b2b2..b61017d 100644
--- a/rtl/fmt_frame_packer.sv
+++ b/rtl/fmt_frame_packer.sv
@@ -40,6 +40,7 @@ module fmt_frame_packer
   logic [16:0]         epoch;
   logic [31:0]         sequence_number;
   logic [4:0]          flags;
+  logic                invalid;           // missing 1PPS or bad beat
   logic [7:0]          sets;
   logic [63:0]         header_next;
   logic [63:0]         header_beat;
@@ -72,12 +73,13 @@ module fmt_frame_packer
   assign sequence_number = next_buffer ? desc_sequence[63:32] : desc_sequence[31:0];
   assign flags = next_buffer ? desc_flags[9:5] : desc_flags[4:0];
   assign sets = next_buffer ? desc_sets[15:8] : desc_sets[7:0];
+  assign invalid = flags[0] | flags[3];
 
   always_comb begin
     case (next_index)
       2'd0: header_next = {15'b0, epoch, seconds};
       2'd1: header_next = {station, sequence_number};
-      2'd2: header_next = {16'b0, sets, 3'b0, flags, LENGTH_WORD};
+      2'd2: header_next = {invalid, 15'b0, sets, 3'b0, flags, LENGTH_WORD};
       default: header_next = {32'b0, user};
     endcase
   end
diff --git a/rtl/fmt_pkg.sv b/rtl/fmt_pkg.sv
index 7a0f0b4..e637d70 100644
--- a/rtl/fmt_pkg.sv
+++ b/rtl/fmt_pkg.sv
@@ -20,7 +20,7 @@ package fmt_pkg;
   localparam int CHANNEL_BEATS = WORDS_PER_CHANNEL / 2;
   localparam int FRAME_BEATS = HEADER_BEATS + 2 * CHANNELS * CHANNEL_BEATS;
   localparam int FRAME_BYTES = 8 * FRAME_BEATS;
-  localparam int FORMAT_VERSION = 1;
+  localparam int FORMAT_VERSION = 2;
 
   // LEVEL COUNTS AND THRESHOLDS
   localparam int COUNT_BITS = 26;
