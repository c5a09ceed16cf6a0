--- a/rtl/bpu_top.sv
+++ b/rtl/bpu_top.sv
@@ -139,6 +139,7 @@
   logic [31:0]                      read_value;
   logic                             tagged_enable;
   logic                             update_enable;
+  logic                             alloc_disable;
   logic                             age_enable;
   logic [15:0]                      age_period;
 
@@ -338,6 +339,7 @@
     .walk_active      (walk_active),
     .walk_last        (walk_last),
     .update_enable    (update_enable),
+    .alloc_disable    (alloc_disable),
     .age_enable       (age_enable),
     .age_period       (age_period),
     .read_valid       (read_valid),
@@ -413,6 +415,7 @@
     .tagged_enable     (tagged_enable),
     .update_enable     (update_enable),
     .age_enable        (age_enable),
+    .alloc_disable     (alloc_disable),
     .age_period        (age_period)
   );
 
--- a/rtl/top_config.sv
+++ b/rtl/top_config.sv
@@ -22,6 +22,7 @@
   output logic        tagged_enable,
   output logic        update_enable,
   output logic        age_enable,
+  output logic        alloc_disable,
   output logic [15:0] age_period
 );
 
@@ -66,6 +67,16 @@
     end
   end
 
+  // CTRL bit 3, made in metal on a spare flop of the free-running clock, so
+  // its write enable and its reset are logic instead of the settings gate
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alloc_disable <= 1'b0;
+    end else if (write && (word == CtrlWord)) begin
+      alloc_disable <= write_data[3];
+    end
+  end
+
   assign tagged_enable = control[0];
   assign update_enable = control[1];
   assign age_enable = control[2];
@@ -102,7 +113,7 @@
   // read data
   always_comb begin
     case (word)
-      CtrlWord: read_value = {29'b0, control};
+      CtrlWord: read_value = {28'b0, alloc_disable, control};
       AgePeriodWord: read_value = {16'b0, age_period};
       StatusWord: read_value = {29'b0, walk_done, restore, alternation};
       PredCountWord: read_value = count[0];
--- a/rtl/top_update.sv
+++ b/rtl/top_update.sv
@@ -23,6 +23,7 @@
   input  logic                             walk_active,
   input  logic                             walk_last,
   input  logic                             update_enable,
+  input  logic                             alloc_disable,
   input  logic                             age_enable,
   input  logic [15:0]                      age_period,
   output logic                             read_valid,
@@ -101,6 +102,7 @@
   logic [ColumnWidth-1:0]        decide_column;
   logic [Slots*BaseWidth-1:0]    decide_base_counter;
   logic                          writing;
+  logic                          allocating;
   logic [Slots-1:0]              allocate_found;
   logic [PartitionWidth-1:0]     allocate_partition [Slots];
 
@@ -292,6 +294,7 @@
   end
 
   assign writing = decide_valid && update_enable;
+  assign allocating = writing && !alloc_disable;
 
   // lowest partition with a candidate at or above the start
   always_comb begin
@@ -322,7 +325,7 @@
       for (int part = 0; part < Partitions; part++) begin
         for (int slot = 0; slot < Slots; slot++) begin
           wr_prov[part][slot] <= writing && decide_provider[slot] && (decide_start[slot] == PartitionWidth'(part));
-          wr_alloc[part][slot] <= writing && decide_wrong[slot] && allocate_found[slot] && (allocate_partition[slot] == PartitionWidth'(part));
+          wr_alloc[part][slot] <= allocating && decide_wrong[slot] && allocate_found[slot] && (allocate_partition[slot] == PartitionWidth'(part));
         end
       end
     end
