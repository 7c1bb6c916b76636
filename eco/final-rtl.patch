--- a/rtl/jpf_automata.sv
+++ b/rtl/jpf_automata.sv
@@ -3,9 +3,11 @@
 // value will have) and a 32-level stack of outer tops. The event flags alone
 // decide which vector each event copies, so T and A1 work that out ahead and
 // A2 forms each result as one row lookup of a vector from the start of the
-// cycle and a one-hot choice. Where a push moves a key's lookup to top before
-// a later key, A1 registers the two rows composed, so the loop holds a single
-// lookup.
+// cycle and a one-hot choice. A lookup, of a key or of an element's index,
+// reads top as its event leaves it. Where that top is the lookup of an earlier
+// slot, A1 registers the rows of the chain composed, up to four of them, so
+// the loop holds a single lookup. The last slot's row is composed with its
+// source's row first, so that no chain takes more than two lookups in A1.
 module jpf_automata
   import jpf_pkg::*;
 #(
@@ -39,6 +41,8 @@
     logic      pop;
     logic      key;
     logic      value;
+    logic      index;
+    logic      checked;
     logic      array_context;
     logic      record_end;
     end_kind_t end_kind;
@@ -62,6 +66,8 @@
           flags[0][k].pop <= group.slots[k].pop;
           flags[0][k].key <= group.slots[k].key;
           flags[0][k].value <= group.slots[k].value;
+          flags[0][k].index <= group.slots[k].index;
+          flags[0][k].checked <= group.slots[k].checked;
           flags[0][k].array_context <= group.slots[k].array_context;
           flags[0][k].record_end <= group.slots[k].record_end;
           flags[0][k].end_kind <= group.slots[k].end_kind;
@@ -146,39 +152,59 @@
     end
   end
 
-  // T: keys whose lookup a push moves to top before a later key of the
-  // group. Pops are left out. A popped vector that holds such a lookup was
-  // pushed after the push that moved it, so only the last slot can pop it,
-  // and no later slot reads top. A check at A1 compares this with the full
-  // run of the events.
-  logic [SLOTS-1:0][SLOTS-1:0] chained_early;
+  // T: the earlier slot, if any, whose lookup is in top as each slot's
+  // lookup reads it. This runs the events of A1 below on the lookups alone.
+  logic [SLOTS-1:0][SLOTS-1:0] source_early;
+  logic [SLOTS-3:0]            last_second_source_early;
 
   always_comb begin
-    chained_early = '0;
-    for (int i = 0; i < SLOTS; i++) begin
-      logic in_next;
-      logic in_top;
-      in_next = level_flags[i].key && !level_flags[i].array_context;
-      in_top = 1'b0;
-      for (int k = i + 1; k < SLOTS; k++) begin
-        logic start;
-        logic push;
-        logic hold;
-        logic array;
-        logic top_after;
-        logic next_after;
-
-        chained_early[k][i] = in_top;
-
-        start = level_flags[k].record_start;
-        push = level_flags[k].push && !start;
-        hold = !start && !level_flags[k].push && !level_flags[k].pop;
-        array = level_flags[k].array_context;
-        top_after = (push && in_next) || (hold && in_top);
-        next_after = array ? top_after : !level_flags[k].key && !start && in_next;
-        in_top = top_after;
-        in_next = next_after;
+    logic [SLOTS:0][SLOTS-1:0] top_lookups;
+    logic [SLOTS:0][SLOTS-1:0] next_lookups;
+    top_lookups[0] = '0;
+    next_lookups[0] = '0;
+    for (int k = 0; k < SLOTS; k++) begin
+      logic             start;
+      logic             push;
+      logic             pop;
+      logic             key;
+      logic             index;
+      logic             array;
+      logic             hold;
+      logic [SLOTS-1:0] popped;
+      logic [SLOTS-1:0] following;
+
+      start = level_flags[k].record_start;
+      push = level_flags[k].push;
+      pop = level_flags[k].pop;
+      key = level_flags[k].key;
+      index = level_flags[k].index;
+      array = level_flags[k].array_context;
+      hold = !start && !push && !pop;
+
+      popped = '0;
+      for (int j = 0; j < SLOTS; j++) begin
+        if (j < k && pop_from_push_early[k][j]) begin
+          popped = popped | top_lookups[j];
+        end
       end
+      following = SLOTS'(1) << k;
+
+      top_lookups[k+1] = (next_lookups[k] & {SLOTS{push && !start}})
+                       | (popped & {SLOTS{pop}})
+                       | (top_lookups[k] & {SLOTS{hold}});
+      next_lookups[k+1] = index ? following
+                        : (next_lookups[k] & {SLOTS{array ? push && !start : !key && !start}})
+                        | (following & {SLOTS{key && !array}})
+                        | (popped & {SLOTS{array && pop}})
+                        | (top_lookups[k] & {SLOTS{array && hold}});
+      source_early[k] = top_lookups[k+1];
+    end
+
+    // The source of the last slot's source
+    last_second_source_early = '0;
+    for (int i = 0; i < SLOTS - 1; i++) begin
+      last_second_source_early = last_second_source_early
+                               | (source_early[i][SLOTS-3:0] & {(SLOTS-2){source_early[SLOTS-1][i]}});
     end
   end
 
@@ -189,7 +215,7 @@
   logic [2*SLOTS:0]   shift_select_level;
   logic               top_levels_level;
   logic               deep_levels_level;
-  logic [SLOTS-1:0][SLOTS-1:0] chained;
+  logic [SLOTS-1:0][SLOTS-1:0] source;
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -202,7 +228,7 @@
       shift_select_level <= '0;
       top_levels_level <= 1'b0;
       deep_levels_level <= 1'b0;
-      chained <= '0;
+      source <= '0;
     end else begin
       pop_from_push <= pop_from_push_early;
       pop_from_stack <= pop_from_stack_early;
@@ -212,24 +238,25 @@
       top_levels_level <= |{level_flags[0].push, level_flags[1].push, level_flags[2].push, level_flags[3].push,
                             level_flags[0].pop, level_flags[1].pop, level_flags[2].pop, level_flags[3].pop};
       deep_levels_level <= shift != 4'sd0;
-      chained <= chained_early;
+      source <= source_early;
     end
   end
 
-  // T: where the first row of each composed row comes from, one-hot over
-  // slot 0, slot 1 and none. Each automaton has its own copy, kept apart in
-  // synthesis, because one register steering all 192 bits of a row took
-  // most of the cycle in its buffer tree on the die.
-  logic [AUTOMATA-1:0][1:0] first_of_slot2;
-  logic [AUTOMATA-1:0][2:0] first_of_slot3;
+  // T: where the chain of each slot's composed row starts, one-hot over the
+  // composed rows of the earlier slots and none, and for the last slot also
+  // where its source's chain starts. Each automaton has its own copy, kept
+  // apart in synthesis, because one register steering all 192 bits of a row
+  // took most of the cycle in its buffer tree on the die.
+  logic [AUTOMATA-1:0][SLOTS-1:1][SLOTS:0] compose_from;
+  logic [AUTOMATA-1:0][SLOTS-2:0]          last_compose_from;
 
   for (genvar q = 0; q < AUTOMATA; q++) begin : automaton
     (* keep *)
     always_ff @(posedge clock) begin
-      first_of_slot2[q] <= {!chained_early[2][0], chained_early[2][0]};
-      first_of_slot3[q] <= {!chained_early[3][0] && !chained_early[3][1],
-                            !chained_early[3][0] && chained_early[3][1],
-                            chained_early[3][0]};
+      for (int k = 1; k < SLOTS; k++) begin
+        compose_from[q][k] <= {source_early[k] == '0, source_early[k]};
+      end
+      last_compose_from[q] <= {last_second_source_early == '0, last_second_source_early};
     end
   end
 
@@ -265,6 +292,7 @@
       logic   push;
       logic   pop;
       logic   key;
+      logic   index;
       logic   array;
       logic   hold;
       atoms_t popped;
@@ -274,6 +302,7 @@
       push = early_flags[k].push;
       pop = early_flags[k].pop;
       key = early_flags[k].key;
+      index = early_flags[k].index;
       array = early_flags[k].array_context;
       hold = !start && !push && !pop;
 
@@ -295,7 +324,9 @@
                      | (popped & {ATOMS{pop}})
                      | (top_atoms[k] & {ATOMS{hold}});
 
-      next_atoms[k+1] = (next_atoms[k] & {ATOMS{array ? push && !start : !key && !start}})
+      // An element's index step replaces the array rule.
+      next_atoms[k+1] = index ? following
+                      : (next_atoms[k] & {ATOMS{array ? push && !start : !key && !start}})
                       | (following & {ATOMS{key && !array}})
                       | (popped & {ATOMS{array && pop}})
                       | (top_atoms[k] & {ATOMS{array && hold}});
@@ -303,15 +334,15 @@
       state_atoms_early[k] = key ? following : next_atoms[k];
     end
 
-    // The lookup of slot k reads top as the slot finds it. That is an atom
-    // of the start of the cycle, or the lookup of slot i, two slots before
-    // at the latest, which slot k then applies to slot i's operand through
-    // the two rows composed.
+    // The lookup of slot k reads top as its event leaves it. That is an
+    // atom of the start of the cycle, or the lookup of an earlier slot i,
+    // which slot k then applies to slot i's operand through the rows
+    // composed. No atom at all is the zero vector of a record start.
     for (int k = 0; k < SLOTS; k++) begin
-      operand_early[k] = top_atoms[k][OPERANDS-1:0];
-      for (int i = 0; i + 2 <= k; i++) begin
-        if (chained[k][i]) begin
-          operand_early[k] = operand_early[k] | top_atoms[i][OPERANDS-1:0];
+      operand_early[k] = top_atoms[k+1][OPERANDS-1:0];
+      for (int i = 0; i < k; i++) begin
+        if (top_atoms[k+1][ATOM_FOLLOWING + i]) begin
+          operand_early[k] = operand_early[k] | operand_early[i];
         end
       end
     end
@@ -367,7 +398,7 @@
   always_ff @(posedge clock) begin
     if (!reset) begin
       for (int k = 0; k < SLOTS; k++) begin
-        assert (chained[k] == top_atoms[k][ATOMS-1:ATOM_FOLLOWING]);
+        assert (source[k] == top_atoms[k+1][ATOMS-1:ATOM_FOLLOWING]);
       end
     end
   end
@@ -386,43 +417,76 @@
     return result;
   endfunction
 
-  // A1: transition rows, composed for a chained slot. Only slots 2 and 3
-  // can be chained. Entry v of a composed row is the second row's entry at
-  // the state that the first row gives from v, and a slot that is not
-  // chained reads its own row at v itself.
+  // A1: transition rows, composed along each slot's chain. Entry v of a
+  // composed row is the slot's row at the state that its source's composed
+  // row gives from v, and a slot without a source reads its own row at v
+  // itself. Composed one after another, slot 3's chain took three lookups
+  // after the tables, which missed setup at placement. Slot 3 therefore
+  // composes its row with its source's row in parallel with the others, and
+  // applies that pair to the composed row of its source's source, which is
+  // ready after one lookup, so every chain takes two.
   logic [SLOTS-1:0][ROW_BITS-1:0] row;
-  state_vector_t [STATES-1:0]     start_of_slot2;
-  state_vector_t [STATES-1:0]     start_of_slot3;
+  logic [SLOTS-1:0][ROW_BITS-1:0] composed;
+  logic [ROW_BITS-1:0]            last_pair;
 
   always_comb begin
+    composed[0] = rows[0];
+    for (int k = 1; k < SLOTS - 1; k++) begin
+      for (int v = 0; v < STATES; v++) begin
+        state_vector_t from;
+        state_vector_t after;
+        for (int q = 0; q < AUTOMATA; q++) begin
+          from[STATE_BITS*q +: STATE_BITS] = STATE_BITS'(v) & {STATE_BITS{compose_from[q][k][SLOTS]}};
+          for (int i = 0; i < k; i++) begin
+            from[STATE_BITS*q +: STATE_BITS] = from[STATE_BITS*q +: STATE_BITS]
+              | (composed[i][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] & {STATE_BITS{compose_from[q][k][i]}});
+          end
+        end
+        after = lookup(rows[k], from);
+        for (int q = 0; q < AUTOMATA; q++) begin
+          composed[k][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] = after[STATE_BITS*q +: STATE_BITS];
+        end
+      end
+    end
+
+    // Last slot
     for (int v = 0; v < STATES; v++) begin
+      state_vector_t from;
+      state_vector_t after;
+      for (int q = 0; q < AUTOMATA; q++) begin
+        from[STATE_BITS*q +: STATE_BITS] = STATE_BITS'(v) & {STATE_BITS{compose_from[q][SLOTS-1][SLOTS]}};
+        for (int i = 0; i < SLOTS - 1; i++) begin
+          from[STATE_BITS*q +: STATE_BITS] = from[STATE_BITS*q +: STATE_BITS]
+            | (rows[i][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] & {STATE_BITS{compose_from[q][SLOTS-1][i]}});
+        end
+      end
+      after = lookup(rows[SLOTS-1], from);
       for (int q = 0; q < AUTOMATA; q++) begin
-        start_of_slot2[v][STATE_BITS*q +: STATE_BITS] =
-            (rows[0][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] & {STATE_BITS{first_of_slot2[q][0]}})
-          | (STATE_BITS'(v) & {STATE_BITS{first_of_slot2[q][1]}});
-        start_of_slot3[v][STATE_BITS*q +: STATE_BITS] =
-            (rows[0][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] & {STATE_BITS{first_of_slot3[q][0]}})
-          | (rows[1][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] & {STATE_BITS{first_of_slot3[q][1]}})
-          | (STATE_BITS'(v) & {STATE_BITS{first_of_slot3[q][2]}});
+        last_pair[ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] = after[STATE_BITS*q +: STATE_BITS];
       end
     end
-  end
 
-  always_ff @(posedge clock) begin
-    row[0] <= rows[0];
-    row[1] <= rows[1];
     for (int v = 0; v < STATES; v++) begin
-      state_vector_t after2;
-      state_vector_t after3;
-      after2 = lookup(rows[2], start_of_slot2[v]);
-      after3 = lookup(rows[3], start_of_slot3[v]);
+      state_vector_t from;
+      state_vector_t after;
       for (int q = 0; q < AUTOMATA; q++) begin
-        row[2][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] <= after2[STATE_BITS*q +: STATE_BITS];
-        row[3][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] <= after3[STATE_BITS*q +: STATE_BITS];
+        from[STATE_BITS*q +: STATE_BITS] = STATE_BITS'(v) & {STATE_BITS{last_compose_from[q][SLOTS-2]}};
+        for (int i = 0; i < SLOTS - 2; i++) begin
+          from[STATE_BITS*q +: STATE_BITS] = from[STATE_BITS*q +: STATE_BITS]
+            | (composed[i][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] & {STATE_BITS{last_compose_from[q][i]}});
+        end
+      end
+      after = lookup(last_pair, from);
+      for (int q = 0; q < AUTOMATA; q++) begin
+        composed[SLOTS-1][ROW_BITS/AUTOMATA*q + STATE_BITS*v +: STATE_BITS] = after[STATE_BITS*q +: STATE_BITS];
       end
     end
   end
 
+  always_ff @(posedge clock) begin
+    row <= composed;
+  end
+
   // A2: the loop. Every result is one lookup of an atom of the start of the
   // cycle and a one-hot choice.
   flags_t [SLOTS-1:0]             event_flags;
@@ -536,7 +600,8 @@
     end else begin
       for (int k = 0; k < SLOTS; k++) begin
         slot_value[k] <= event_flags[k].value;
-        slot_key[k] <= event_flags[k].key;
+        // Index mode checks every value and container against ACCEPT as a key.
+        slot_key[k] <= event_flags[k].key || event_flags[k].checked;
         slot_record_start[k] <= event_flags[k].record_start;
         slot_record_end[k] <= event_flags[k].record_end;
       end
--- a/rtl/jpf_dict.sv
+++ b/rtl/jpf_dict.sv
@@ -1,5 +1,6 @@
 // Key dictionaries, stage D. Each event slot has its own copy of the table,
-// read at bits [7:0] of the key hash. In the next cycle the two ways are
+// read at bits [7:0] of the key hash, or at the element's index for an index
+// step, whose tag is all ones. In the next cycle the two ways are
 // compared with bits [31:8] and the class goes straight on to the
 // transition table address, which the timing budget allows for one compare.
 module jpf_dict
@@ -38,11 +39,12 @@
     logic                  hit1;
 
     // Read or write
-    assign lookup[k] = group.valid && group.slots[k].valid && group.slots[k].key;
+    assign lookup[k] = group.valid && group.slots[k].valid && (group.slots[k].key || group.slots[k].index);
     assign enable = lookup[k] || dict_write;
     // A configuration beat carries no events, so the lookup alone steers the
     // address, and the configuration decode stays off the path to the macro.
-    assign address = lookup[k] ? group.slots[k].key_hash[7:0] : dict_address;
+    assign address = !lookup[k] ? dict_address
+                   : group.slots[k].index ? group.slots[k].element_index : group.slots[k].key_hash[7:0];
 
     jpf_sram_256x64 u_sram (
       .clock      (clock),
@@ -54,7 +56,7 @@
     );
 
     always_ff @(posedge clock) begin
-      tag <= group.slots[k].key_hash[31:8];
+      tag <= group.slots[k].index ? INDEX_TAG : group.slots[k].key_hash[31:8];
     end
 
     // Tag compare, way 0 first
--- a/rtl/jpf_events.sv
+++ b/rtl/jpf_events.sv
@@ -1038,6 +1038,69 @@
     end
   end
 
+  // Index mode, CONTROL bit 1, taken from the configuration beat as it
+  // leaves E1, so that it changes between the groups before and after it.
+  logic index_mode;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      index_mode <= 1'b0;
+    end else if (e1_valid && e1_kind == IN_CONFIG && e1_data[15:0] == ADDRESS_CONTROL) begin
+      index_mode <= e1_data[128 + CONTROL_INDEX_STEPS];
+    end
+  end
+
+  // Element counters. The counter of the innermost container and those of
+  // the outer ones run over the raw brackets and commas of the group. Inside
+  // a record that equals the framing, because an event that the framing
+  // refuses ends the record, and the next record starts a counter of its own.
+  localparam logic [ELEMENT_BITS-1:0] INDEX_LAST = '1;
+
+  logic [ELEMENT_BITS-1:0]                 count_top;
+  logic [MAX_DEPTH-2:0][ELEMENT_BITS-1:0]  count_stack;
+  logic [ELEMENT_BITS-1:0]                 walk_top;
+  logic [MAX_DEPTH-2:0][ELEMENT_BITS-1:0]  walk_stack;
+  logic [SLOTS-1:0][ELEMENT_BITS-1:0]      element_index;
+
+  always_comb begin
+    walk_top = count_top;
+    walk_stack = count_stack;
+    for (int i = 0; i < SLOTS; i++) begin
+      if (e1_slot_valid[i] && e1_open[i]) begin
+        walk_stack = {walk_stack[MAX_DEPTH-3:0], walk_top};
+        walk_top = '0;
+      end else if (e1_slot_valid[i] && e1_close[i]) begin
+        walk_top = walk_stack[0];
+        walk_stack = {ELEMENT_BITS'(0), walk_stack[MAX_DEPTH-2:1]};
+      end else if (e1_slot_valid[i] && e1_comma[i] && walk_top != INDEX_LAST) begin
+        walk_top = walk_top + ELEMENT_BITS'(1);
+      end
+      element_index[i] = walk_top;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (reset || e1_flush) begin
+      count_top <= '0;
+      count_stack <= '0;
+    end else if (e1_is_data) begin
+      count_top <= walk_top;
+      count_stack <= walk_stack;
+    end
+  end
+
+  // Index steps and the accept checks of index mode
+  logic [SLOTS-1:0] slot_index;
+  logic [SLOTS-1:0] slot_checked;
+
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      slot_index[i] = index_mode && slots[i].valid
+                   && ((slots[i].push && e1_event_kind[i] == EVENT_OPEN_ARRAY) || (e1_comma[i] && slots[i].array_context));
+      slot_checked[i] = index_mode && (slots[i].value || (slots[i].push && !slots[i].record_start));
+    end
+  end
+
   // A flush closes the open record as malformed, or as dropped once it is
   // dropped, in a slot of its own group, so that the verdict and the record
   // buffer see the end in stream order.
@@ -1076,6 +1139,11 @@
                                    && e1_data[7:0] != COMMAND_FLUSH);
     if (e1_is_data) begin
       group_frame.slots <= slots;
+      for (int i = 0; i < SLOTS; i++) begin
+        group_frame.slots[i].index <= slot_index[i];
+        group_frame.slots[i].checked <= slot_checked[i];
+        group_frame.slots[i].element_index <= element_index[i];
+      end
     end else if (e1_flush) begin
       group_frame.slots <= flush_slots;
     end else begin
--- a/rtl/jpf_pkg.sv
+++ b/rtl/jpf_pkg.sv
@@ -31,7 +31,12 @@
   localparam int AUTOMATA        = 8;
   localparam int STATE_BITS      = 3;
   localparam int CLASS_BITS      = 6;
-  localparam int REVISION        = 0;  // 0 base, 1 final
+  localparam int REVISION        = 1;  // 0 base, 1 final
+  localparam int ELEMENT_BITS      = 8;
+
+  // CONTROL bit of index mode, and the tag of every index word
+  localparam int              CONTROL_INDEX_STEPS = 1;
+  localparam logic [23:0]     INDEX_TAG           = 24'hFFFFFF;
 
   // Key hash term constant, so that seed 0 still gives terms of unequal bytes
   localparam logic [31:0] TERM_CONSTANT = 32'h6A09E667;
@@ -65,6 +70,9 @@
     logic                     pop;            // matched closing bracket
     logic                     key;            // colon inside a record: key_hash is valid
     logic                     value;          // a scalar value ends at this event: value_* are valid
+    logic                     index;          // an element starts here in index mode: element_index is valid
+    logic                     checked;        // index mode: a value or container, checked against ACCEPT
+    logic [ELEMENT_BITS-1:0]    element_index;
     logic                     array_context;  // innermost open container after this event is an array
     logic                     record_end;     // the open record ends at this event
     end_kind_t                end_kind;
