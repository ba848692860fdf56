// Address and entry decode of one level of a multi-level code table.
module vld_lookup (
  input  logic [31:0]  bits,            // next bits, first in bit 31
  input  logic [11:0]  descriptor,      // first row in [8:0], index bits minus one in [11:9]
  output logic [8:0]   row,
  output logic [2:0]   entry,

  input  logic [127:0] row_data,        // the row read one cycle earlier
  input  logic [2:0]   held_entry,
  output logic         leaf,
  output logic [3:0]   leaf_length,
  output logic [10:0]  leaf_value,
  output logic [11:0]  node_descriptor,
  output logic [3:0]   node_length      // index bits consumed by a node
);

  logic [7:0]  index;
  logic [15:0] word;

  // ADDRESS
  assign index = bits[31:24] >> (3'd7 - descriptor[11:9]);
  assign row   = descriptor[8:0] + {4'd0, index[7:3]};
  assign entry = index[2:0];

  // ENTRY
  assign word            = row_data[16*held_entry +: 16];
  assign leaf            = word[15];
  assign leaf_length     = word[14:11];
  assign leaf_value      = word[10:0];
  assign node_descriptor = {word[14:12], word[8:0]};
  assign node_length     = {1'b0, descriptor[11:9]} + 4'd1;

endmodule
