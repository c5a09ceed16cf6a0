package bpu_pkg;

  // sizing
  localparam int TablesPerPartition = 5;
  localparam int Partitions = 4;
  localparam int Tables = TablesPerPartition * Partitions;
  localparam int Slots = 4;

  // widths
  localparam int PcWidth = 43;
  localparam int IndexWidth = 7;
  localparam int TagWidth = 12;
  localparam int CounterWidth = 3;
  localparam int EntryWidth = TagWidth + CounterWidth + 1;
  localparam int OffsetWidth = 5;
  localparam int IdWidth = 6;
  localparam int SequenceWidth = 5;
  localparam int HistoryWidth = 768;
  localparam int VisibleHistory = 640;
  localparam int ShiftTotalWidth = 8;
  localparam int LengthWidth = 10;
  localparam int LocalTableWidth = 3;
  localparam int TableWidth = 5;
  localparam int FoldWidth = IndexWidth + TagWidth;
  localparam int CandidateWidth = 1 + LocalTableWidth + 1;
  localparam int Rows = 128;
  localparam int Blocks = 64;
  localparam int NoProvider = 31;

  // history lengths, geometric from 6 to 640
  function automatic int history_length(input int table_number);
    int lengths3 [12] = '{6, 9, 14, 21, 33, 50, 77, 117, 179, 274, 419, 640};
    int lengths4 [16] = '{6, 8, 11, 15, 21, 28, 38, 52, 71, 97, 133, 181, 247, 337, 460, 640};
    int lengths5 [20] = '{6, 8, 10, 13, 16, 21, 26, 34, 43, 55, 70, 90, 115, 146, 187, 239, 306, 391, 501, 640};
    case (TablesPerPartition)
      3: return lengths3[table_number];
      5: return lengths5[table_number];
      default: return lengths4[table_number];
    endcase
  endfunction

  // threads, table ways and tagged row
  localparam int Threads = 2;
  localparam int Ways = 2;
  localparam int RowWidth = Slots * EntryWidth;

  // base predictor and update metadata row
  localparam int ColumnWidth = 5;
  localparam int BaseWidth = 2;
  localparam int ProviderWidth = TableWidth + 1 + CounterWidth + 1;
  localparam int MetaAltLsb = Slots * ProviderWidth;
  localparam int MetaBaseLsb = MetaAltLsb + Slots;
  localparam int MetaTotalLsb = MetaBaseLsb + Slots * BaseWidth;
  localparam int MetaMaskLsb = MetaTotalLsb + ShiftTotalWidth;
  localparam int MetaWidth = MetaMaskLsb + Slots;

endpackage
