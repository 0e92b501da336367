--- a/rtl/host_interface.sv
+++ b/rtl/host_interface.sv
@@ -34,7 +34,10 @@
   output logic         cmd_band,
   input  logic         seq_band_async,
   input  logic         seq_run_async,
-  input  logic [3:0]   event_toggles_async
+  input  logic [3:0]   event_toggles_async,
+  input  logic         underflow_request_async,
+  input  logic [15:0]  underflow_flags_async,
+  output logic         underflow_acknowledge
 );
 
   import wf_pkg::*;
@@ -234,7 +237,10 @@
     .cmd_first(cmd_first),
     .cmd_band(cmd_band),
     .seq_band_async(seq_band_async),
-    .event_toggles_async(event_toggles_async)
+    .event_toggles_async(event_toggles_async),
+    .underflow_request_async(underflow_request_async),
+    .underflow_flags_async(underflow_flags_async),
+    .underflow_acknowledge(underflow_acknowledge)
   );
 
   // READ PIPELINE
--- a/rtl/host_registers.sv
+++ b/rtl/host_registers.sv
@@ -23,7 +23,10 @@
   output logic [19:0]                   cmd_first,
   output logic                          cmd_band,
   input  logic                          seq_band_async,
-  input  logic [3:0]                    event_toggles_async
+  input  logic [3:0]                    event_toggles_async,
+  input  logic                          underflow_request_async,
+  input  logic [wf_pkg::TRACKS-1:0]     underflow_flags_async,
+  output logic                          underflow_acknowledge
 );
 
   import wf_pkg::*;
@@ -240,6 +243,52 @@
     end
   end
 
+  // UNDERFLOW TRACKS
+  // The flags are held on the write side from the request's toggle until this acknowledge returns,
+  // so they are still when read. The request takes one register more than the underflow event, so
+  // that STATUS.underflow is set first even where the two crossings' delays differ by a cycle, and it
+  // is taken only outside the write clear, as the events are.
+  logic              underflow_request;
+  logic              underflow_delay_q;
+  logic              underflow_request_q;
+  logic              underflow_seen_q;
+  logic [TRACKS-1:0] underflow_tracks_q;
+  logic [TRACKS-1:0] underflow_tracks_set;
+  logic [TRACKS-1:0] underflow_tracks_clear;
+
+  sync_2ff #(
+    .WIDTH(1)
+  ) u_underflow_sync (
+    .clk(host_clk),
+    .rst_n(host_reset_n),
+    .d(underflow_request_async),
+    .q(underflow_request)
+  );
+
+  always_ff @(posedge host_clk or negedge host_reset_n) begin
+    if (!host_reset_n) begin
+      underflow_delay_q <= 1'b0;
+      underflow_request_q <= 1'b0;
+      underflow_seen_q <= 1'b0;
+    end else begin
+      underflow_delay_q <= underflow_request;
+      underflow_request_q <= underflow_delay_q;
+      underflow_seen_q <= underflow_request_q;
+    end
+  end
+
+  assign underflow_acknowledge = underflow_seen_q;
+  assign underflow_tracks_set = ((underflow_request_q != underflow_seen_q) && !write_clear) ? underflow_flags_async : '0;
+  assign underflow_tracks_clear = (write_valid && (write_address == REG_UNDERFLOW_TRACKS)) ? write_data[TRACKS-1:0] : '0;
+
+  always_ff @(posedge host_clk or negedge host_reset_n) begin
+    if (!host_reset_n) begin
+      underflow_tracks_q <= '0;
+    end else begin
+      underflow_tracks_q <= (underflow_tracks_q & ~underflow_tracks_clear) | underflow_tracks_set;
+    end
+  end
+
   // READ
   always_comb begin
     read_data = '0;
@@ -251,6 +300,7 @@
       REG_CHANGE_SWITCH: read_data = switch_q;
       REG_CHANGE_FIRST: read_data = first_q;
       REG_CHANGE_BAND: read_data[0] = band_q;
+      REG_UNDERFLOW_TRACKS: read_data[TRACKS-1:0] = underflow_tracks_q;
       default: read_data = '0;
     endcase
   end
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -18,7 +18,8 @@
   output logic [wf_pkg::RATIO_BITS-1:0] seq_ratio,
   output logic                          seq_band,
   output logic                          seq_run,
-  output logic [3:0]                    event_toggles
+  output logic [3:0]                    event_toggles,
+  output logic                          stall_start          // first cycle of a stall of a running grid
 );
 
   import wf_pkg::*;
@@ -459,5 +460,6 @@
   assign seq_band = seq_band_q;
   assign seq_run = seq_run_q;
   assign event_toggles = event_toggles_q;
+  assign stall_start = stalled_next && !stalled_q;
 
 endmodule
--- a/rtl/underflow_flags.sv
+++ b/rtl/underflow_flags.sv
@@ -0,0 +1,53 @@
+// Tracks that were low as a running grid stalled, collected on the write clock for the host.
+module underflow_flags (
+  input  logic                      clk,
+  input  logic                      rst_n,
+  input  logic                      stall_start,
+  input  logic [wf_pkg::TRACKS-1:0] track_low,
+  input  logic                      acknowledge_async,
+  output logic                      request,             // toggles when new flags are held
+  output logic [wf_pkg::TRACKS-1:0] flags
+);
+
+  import wf_pkg::*;
+
+  logic              acknowledge;
+  logic [TRACKS-1:0] pending_q;
+  logic [TRACKS-1:0] flags_q;
+  logic              request_q;
+  logic [TRACKS-1:0] low_now;
+  logic              send;
+
+  sync_2ff #(
+    .WIDTH(1)
+  ) u_acknowledge_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(acknowledge_async),
+    .q(acknowledge)
+  );
+
+  // COLLECT AND SEND
+  // Flags held for the host change only after it has acknowledged the last request. Stalls in the
+  // meantime gather in pending_q and go with the next request.
+  assign low_now = stall_start ? track_low : '0;
+  assign send = (request_q == acknowledge) && (pending_q != '0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending_q <= '0;
+      flags_q <= '0;
+      request_q <= 1'b0;
+    end else if (send) begin
+      pending_q <= low_now;
+      flags_q <= pending_q;
+      request_q <= !request_q;
+    end else begin
+      pending_q <= pending_q | low_now;
+    end
+  end
+
+  assign request = request_q;
+  assign flags = flags_q;
+
+endmodule
--- a/rtl/wf_pkg.sv
+++ b/rtl/wf_pkg.sv
@@ -40,6 +40,7 @@
   localparam logic [7:0] REG_CHANGE_SWITCH = 8'h05;
   localparam logic [7:0] REG_CHANGE_FIRST = 8'h06;
   localparam logic [7:0] REG_CHANGE_BAND = 8'h07;
+  localparam logic [7:0] REG_UNDERFLOW_TRACKS = 8'h08;
 
   // COMMANDS
   localparam logic [1:0] COMMAND_START = 2'd1;
--- a/rtl/write_formatter.sv
+++ b/rtl/write_formatter.sv
@@ -172,6 +172,9 @@
   logic                                sequencer_band;
   logic                                sequencer_run;
   logic [3:0]                          event_toggles;
+  logic                                underflow_request;
+  logic [TRACKS-1:0]                   underflow_flags;
+  logic                                underflow_acknowledge;
 
   host_interface u_host_interface (
     .host_clk            (host_clock),
@@ -208,7 +211,10 @@
     .cmd_band            (cmd_band),
     .seq_band_async      (sequencer_band),
     .seq_run_async       (sequencer_run),
-    .event_toggles_async (event_toggles)
+    .event_toggles_async (event_toggles),
+    .underflow_request_async (underflow_request),
+    .underflow_flags_async   (underflow_flags),
+    .underflow_acknowledge   (underflow_acknowledge)
   );
 
   // SEQUENCER
@@ -216,6 +222,7 @@
   logic [TRACKS-1:0] track_low;
   logic              switch_done_toggle;
   logic              switch_failed_toggle;
+  logic              stall_start;
 
   sequencer u_sequencer (
     .clk                        (write_clock),
@@ -236,7 +243,18 @@
     .seq_ratio                  (sequencer_ratio),
     .seq_band                   (sequencer_band),
     .seq_run                    (sequencer_run),
-    .event_toggles              (event_toggles)
+    .event_toggles              (event_toggles),
+    .stall_start                (stall_start)
+  );
+
+  underflow_flags u_underflow_flags (
+    .clk               (write_clock),
+    .rst_n             (write_reset_n),
+    .stall_start       (stall_start),
+    .track_low         (track_low),
+    .acknowledge_async (underflow_acknowledge),
+    .request           (underflow_request),
+    .flags             (underflow_flags)
   );
 
   clock_switch_watchdog u_watchdog (
