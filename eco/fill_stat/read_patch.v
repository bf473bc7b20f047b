// FILLSTAT into the read data hold register's D inputs: 1.1 reads 0 at 0x11, so an OR under the address
// match gives the 1.2 read multiplexer. The flops that it reads have only QN.
module fill_stat_read_patch (
  input  logic [7:0]  address_n,
  input  logic [10:0] fill_stat_n,
  input  logic [10:0] read_value,
  output logic [10:0] read_value_patched
);

  logic selected;

  assign selected = (~address_n == 8'h11);
  assign read_value_patched = read_value | ({11{selected}} & ~fill_stat_n);

endmodule
