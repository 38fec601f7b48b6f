// ============================================================================
// sram_256x64.v
// Single-port 256x64 SRAM with read hold register
// ============================================================================

module sram_256x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] write_data,
    output reg  [63:0] hold_data
);

    wire [63:0] macro_data;
    reg         read_pending;

    fakeram_256x64 macro (
        .rd_out  (macro_data),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (ce)
    );

    // The macro drives X in every cycle without a read, so its output is
    // sampled only in the cycle after a read and held until the next one.
    always @(posedge clk) begin
        read_pending <= ce & ~we;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            hold_data <= macro_data;
        end
    end

endmodule
