// Index, tag and base column hashes of a block address
module top_pc_hash
  import bpu_pkg::*;
(
  input  logic [PcWidth-1:0]     pc,
  output logic [IndexWidth-1:0]  index_hash,
  output logic [TagWidth-1:0]    tag_hash,
  output logic [ColumnWidth-1:0] column
);

  assign index_hash = pc[6:0] ^ pc[13:7] ^ pc[20:14] ^ pc[27:21] ^ pc[34:28] ^ pc[41:35] ^ {6'b0, pc[42]};
  assign tag_hash = pc[18:7] ^ pc[30:19] ^ pc[42:31];
  assign column = pc[11:7];

endmodule
