// Update metadata row of the block in S3: global provider, alternate direction,
// base counters, shift total and slot mask. Walking up the partitions, each hit
// becomes the provider, and the alternate becomes its own second-best or, when
// it has none, the best hit below it or else the base counter.
module top_metadata
  import bpu_pkg::*;
(
  input  logic                             s3_tagged,
  input  logic [Slots*BaseWidth-1:0]       s3_base,
  input  logic [ShiftTotalWidth-1:0]       s3_total,
  input  logic [Slots-1:0]                 s3_slot_valid,
  input  logic [Slots-1:0]                 prov_hit [Partitions],
  input  logic [Slots*LocalTableWidth-1:0] prov_table [Partitions],
  input  logic [Slots-1:0]                 prov_way [Partitions],
  input  logic [Slots*CounterWidth-1:0]    prov_ctr [Partitions],
  input  logic [Slots-1:0]                 prov_u [Partitions],
  input  logic [Slots-1:0]                 alt_hit [Partitions],
  input  logic [Slots-1:0]                 alt_dir [Partitions],
  output logic [MetaWidth-1:0]             row
);

  logic [TableWidth-1:0]   table_number;
  logic                    way;
  logic [CounterWidth-1:0] counter;
  logic                    useful;
  logic                    base_direction;
  logic                    below;
  logic                    alternate;

  always_comb begin
    row = '0;
    for (int slot = 0; slot < Slots; slot++) begin
      base_direction = s3_base[BaseWidth*slot+1];
      below = base_direction;
      table_number = TableWidth'(NoProvider);
      way = 1'b0;
      counter = '0;
      useful = 1'b0;
      alternate = base_direction;
      for (int part = 0; part < Partitions; part++) begin
        if (s3_tagged && prov_hit[part][slot]) begin
          alternate = alt_hit[part][slot] ? alt_dir[part][slot] : below;
          table_number = TableWidth'(part * TablesPerPartition) + TableWidth'(prov_table[part][LocalTableWidth*slot+:LocalTableWidth]);
          way = prov_way[part][slot];
          counter = prov_ctr[part][CounterWidth*slot+:CounterWidth];
          useful = prov_u[part][slot];
          below = counter[CounterWidth-1];
        end
      end
      row[ProviderWidth*slot+:ProviderWidth] = {table_number, way, counter, useful};
      row[MetaAltLsb+slot] = alternate;
    end
    row[MetaBaseLsb+:Slots*BaseWidth] = s3_base;
    row[MetaTotalLsb+:ShiftTotalWidth] = s3_total;
    row[MetaMaskLsb+:Slots] = s3_slot_valid;
  end

endmodule
