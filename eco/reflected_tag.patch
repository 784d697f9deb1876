diff --git a/rtl/slice/chunk_walker.sv b/rtl/slice/chunk_walker.sv
index 4c68b1e..184c1c7 100644
--- a/rtl/slice/chunk_walker.sv
+++ b/rtl/slice/chunk_walker.sv
@@ -325,12 +325,12 @@ module chunk_walker (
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
@@ -398,10 +398,8 @@ module chunk_walker (
             end else if (chunk_length < minimum_length(chunk_type)) begin
                 check_reason = REASON_BAD_LENGTH;
             end else if (chunk_type == TYPE_INIT ? vtag != 32'd0
-                                                 : !reflected && tag_differs && !restart_ack && !restart_echo) begin
+                                                 : tag_differs && !restart_ack && !restart_echo) begin
                 check_reason = REASON_BAD_TAG;
-            end else if (reflected) begin
-                check_reason = REASON_T_BIT;
             end else if (!known && !skipped) begin
                 check_reason = REASON_UNKNOWN_CHUNK;
             end else if (!state_ok) begin
diff --git a/tb/sat_ref_model.sv b/tb/sat_ref_model.sv
index 47b11a5..ce3df62 100644
--- a/tb/sat_ref_model.sv
+++ b/tb/sat_ref_model.sv
@@ -267,7 +267,7 @@ package sat_ref_model;
     bit              provisional_entries = 0;     // an entry of an association that has seen only its INIT gives way
 
     // Rule of the ECO design, off for the frozen design
-    bit              reflected_tag_rule = 0;      // ABORT and SHUTDOWN COMPLETE with the T bit carry the sender's own tag
+    bit              reflected_tag_rule = 1;      // ABORT and SHUTDOWN COMPLETE with the T bit carry the sender's own tag
 
     // undo journal for a trial walk
     typedef struct {
