--- a/rtl/search_ctl.sv
+++ b/rtl/search_ctl.sv
@@ -128,10 +128,10 @@
   assign requeue        = inval_event;
   assign requeue_slots  = slot_valid & ~inval_mask & slot_acknowledged & slot_long_term;
   assign withdraw       = inval_event && port_hit && !transfer;
-  // A discard leaves res_ready out, so a result that names an invalidated slot
-  // and transfers at the event edge still restarts the younger block's search.
-  // That search is repeated from its own pixels and gives the same result.
-  assign discard        = inval_event && (port_hit || search_hit);
+  // A result that transfers at the event edge counts as transferred before the
+  // event, so only a withdrawal or an affected search discards the search in
+  // progress, and a younger block's search goes on when the result transfers.
+  assign discard        = withdraw || (inval_event && search_hit);
 
   always_ff @(posedge clk) begin
     if (rst) begin
