// =============================================================================
// out_buffer.v
// Cleaned output FIFO with read credits
// =============================================================================

module out_buffer #(
  parameter WIDTH = 96,
  parameter DEPTH = 9
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             reserve,
  output reg              credit,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data,
  output wire             busy
);

  // The head register is one of the DEPTH words and the store holds the rest.
  // Every pushed word is written to the store. When the store is empty the
  // head takes the word at once and the read pointer passes over it.
  localparam STORE = DEPTH - 1;
  localparam POINTER_WIDTH = $clog2(STORE);
  localparam COUNT_WIDTH = $clog2(DEPTH + 1);

  reg  [WIDTH-1:0]         store [0:STORE-1];
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [COUNT_WIDTH-1:0]   stored;
  reg  [COUNT_WIDTH-1:0]   reserved;

  wire                     head_free;
  wire                     head_load;
  wire                     pop;
  wire [COUNT_WIDTH-1:0]   reserved_next;

  // out_ready reaches only these terms
  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & ((stored != 0) | push);
  assign reserved_next = reserved + reserve - pop;

  assign busy = out_valid | (stored != 0);

  // ------------------------------------------------------------ store
  always @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 0;
    end else if (push) begin
      write_pointer <= (write_pointer == STORE - 1) ? 0 : write_pointer + 1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pointer <= 0;
    end else if (head_load) begin
      read_pointer <= (read_pointer == STORE - 1) ? 0 : read_pointer + 1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stored <= 0;
    end else begin
      stored <= stored + push - head_load;
    end
  end

  // ------------------------------------------------------------ head
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= (stored != 0) | push;
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      out_data <= (stored != 0) ? store[read_pointer] : push_data;
    end
  end

  // ------------------------------------------------------------ credits
  // A read holds its word from issue until the word leaves at out_data.
  always @(posedge clk) begin
    if (rst) begin
      reserved <= 0;
      credit <= 1'b1;
    end else begin
      reserved <= reserved_next;
      credit <= reserved_next < DEPTH;
    end
  end

endmodule
