diff --git a/rtl/slice/chunk_walker.sv b/rtl/slice/chunk_walker.sv
index 3d4ee14..b2d82b4 100644
--- a/rtl/slice/chunk_walker.sv
+++ b/rtl/slice/chunk_walker.sv
@@ -329,12 +329,12 @@ module chunk_walker (
     assign solo           = chunk_type == TYPE_INIT || chunk_type == TYPE_INIT_ACK
                             || chunk_type == TYPE_SHUTDOWN_COMPLETE;
 
-    // Both tags are compared in parallel and the direction selects a result. A reflected tag is
-    // refused before the tag rule matters, so the T bit stays out of the select.
+    // Both tags are compared in parallel and the direction selects a result. A reflected tag (T bit
+    // set on ABORT or SHUTDOWN COMPLETE) is the sender's own tag, so it takes the other select.
     // A side that no INIT or INIT ACK has named holds 0, and no valid tag is 0, so a packet tag of
     // 0 matches neither side.
     assign reflected    = (chunk_type == TYPE_ABORT || chunk_type == TYPE_SHUTDOWN_COMPLETE) && chunk_flags[0];
-    assign tag_differs  = vtag == 32'd0 || (inbound ? vtag != local_tag : vtag != remote_tag);
+    assign tag_differs  = vtag == 32'd0 || (inbound ^ reflected ? vtag != local_tag : vtag != remote_tag);
 
     assign init_retransmit = (inbound ? state == INIT_IN && chunk_value == remote_tag
                                       : state == INIT_OUT && chunk_value == local_tag);
@@ -392,7 +392,7 @@ module chunk_walker (
     // First failing rule in the order tag_low, kind, bundling, length, tag, state. The tag compare
     // arrives last, so the rules around it are decided without it and the tag rule selects late.
     always_comb begin
-        tag_refused  = chunk_type == TYPE_INIT ? vtag != 32'd0 : !reflected && tag_differs && !restart_ack && !restart_echo;
+        tag_refused  = chunk_type == TYPE_INIT ? vtag != 32'd0 : tag_differs && !restart_ack && !restart_echo;
         tag_checked  = 1'b0;
         check_clear  = REASON_ACCEPTED;
         if (chunk_tag_low != tag_low) begin
@@ -406,9 +406,7 @@ module chunk_walker (
                 check_clear = REASON_BAD_LENGTH;
             end else begin
                 tag_checked = 1'b1;
-                if (reflected) begin
-                    check_clear = REASON_T_BIT;
-                end else if (!known && !skipped) begin
+                if (!known && !skipped) begin
                     check_clear = REASON_UNKNOWN_CHUNK;
                 end else if (!state_ok) begin
                     check_clear = chunk_type == TYPE_INIT ? REASON_INIT_COLLISION : REASON_BAD_STATE;
diff --git a/tb/sat_ref_model.sv b/tb/sat_ref_model.sv
index 567c646..be78417 100644
--- a/tb/sat_ref_model.sv
+++ b/tb/sat_ref_model.sv
@@ -276,7 +276,7 @@ package sat_ref_model;
     longint unsigned scrub_teardown;
 
     // Rule of the ECO design, off for the frozen design
-    bit              reflected_tag_rule = 0;      // ABORT and SHUTDOWN COMPLETE with the T bit carry the sender's own tag
+    bit              reflected_tag_rule = 1;      // ABORT and SHUTDOWN COMPLETE with the T bit carry the sender's own tag
 
     // undo journal for a trial walk
     typedef struct {
