--- a/tb/jpf_tb.sv
+++ b/tb/jpf_tb.sv
@@ -82,8 +82,10 @@
 
   // Case groups
   string functional_cases [] = '{"basic", "hash_seed", "values", "dense", "errors", "config_traffic",
-                                 "chunk_edges", "config_space", "framing", "nesting", "after_reset"};
-  string rate_cases       [] = '{"short_records", "array_values", "backlog_half_filled"};
+                                 "chunk_edges", "config_space", "framing", "nesting", "after_reset",
+                                 "final_index_depth", "final_index_chunks", "final_index_paths",
+                                 "final_index_config", "final_index_chains", "final_index_compose"};
+  string rate_cases       [] = '{"short_records", "array_values", "backlog_half_filled", "final_index_rate"};
   string reset_cases      [] = '{"basic", "hash_seed", "values", "dense", "config_traffic"};
   string sweep_case = "basic";
   string sweep_registers_case = "sweep";
@@ -527,6 +529,10 @@
                       storage.part_chunks[1], storage.part_first_cycle[1], storage.part_last_cycle[1]);
           named_check("backlog_half_filled_chunks", errors_start);
         end
+        "final_index_rate": begin
+          report_figure("index_steps_chunks_per_kcycle", rate_cases[i]);
+          named_check("index_steps_at_full_rate", errors_start);
+        end
         default: begin
           report_figure({rate_cases[i], "_chunks_per_kcycle"}, rate_cases[i]);
           named_check(rate_cases[i], errors_start);
@@ -673,6 +679,15 @@
           named_check("state_stack_at_every_depth", errors_start);
           named_check("record_ends_in_flushed_beats", errors_start);
         end
+        "final_index_depth":  named_check("index_steps_at_every_depth", errors_start);
+        "final_index_chunks": begin
+          named_check("element_counters_across_chunks", errors_start);
+          named_check("element_index_past_255", errors_start);
+        end
+        "final_index_paths":  named_check("index_and_field_steps_in_containers", errors_start);
+        "final_index_config": named_check("configuration_during_array_traffic", errors_start);
+        "final_index_chains": named_check("lookup_chains_under_random_rows", errors_start);
+        "final_index_compose": named_check("composed_rows_at_every_state", errors_start);
         default:          named_check(functional_cases[i], errors_start);
       endcase
     end
--- a/tb/jpf_tb_fabric.sv
+++ b/tb/jpf_tb_fabric.sv
@@ -24,6 +24,7 @@
   localparam logic [1:0] KIND_RECORD = 2'd0;
   localparam logic [1:0] KIND_STATUS = 2'd1;
   localparam logic [1:0] KIND_ABORT  = 2'd2;
+  localparam logic [7:0] REVISION    = 8'd1;  // the revision under test
 
   // Beats that a host reset may lose besides the record that it cuts: the
   // egress FIFO's eight and the output register's one
@@ -183,6 +184,11 @@
       $readmemh({"tests/cases/", name, "/status.hex"}, expected_status);
     end
 
+    // The cases of the base's model give revision 0, and the final reports 1.
+    for (int k = 0; k < status_total; k++) begin
+      expected_status[k][207:200] = REVISION;
+    end
+
     record_starts.delete();
     for (int i = 0; i < byte_total; i++) begin
       if (i == 0 || expected_bytes[i - 1][8]) begin
