// Eight symbol buffer SRAMs in two banks, written by the despreader and read by the sweep
module lander_symbol_buffer (
  input  logic clk,
  input  logic rst,

  input  logic write_valid,
  input  logic write_bank,
  input  logic [1:0] write_sram,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,

  input  logic buffer_read,
  input  logic buffer_read_bank,
  input  logic [1:0] buffer_read_sram,
  input  logic [7:0] buffer_read_address,
  output logic [63:0] buffer_read_data
);

  logic [7:0][63:0] read_data;
  logic [2:0] read_macro;

  // Bank A is SRAMs 0 to 3, bank B SRAMs 4 to 7
  for (genvar m = 0; m < 8; m++) begin : macro
    logic read_here;
    logic write_here;

    assign read_here = buffer_read && {buffer_read_bank, buffer_read_sram} == 3'(m);
    assign write_here = write_valid && {write_bank, write_sram} == 3'(m);

    lander_sram_256x64 ram (
      .clk(clk),
      .ce(read_here || write_here),
      .we(write_here && !read_here),
      .addr(read_here ? buffer_read_address : write_address),
      .wdata(write_data),
      .rdata(read_data[m])
    );

    // The sweep never reads the bank that is being written. Checked only once
    // the core has been in reset, since the enables come from registers that
    // hold arbitrary values before that.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && !rst && read_here) begin
        assert (!write_here);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read) begin
      read_macro <= {buffer_read_bank, buffer_read_sram};
    end
  end

  assign buffer_read_data = read_data[read_macro];

endmodule
