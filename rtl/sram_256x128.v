// ============================================================================
// sram_256x128.v
// Single-port 256x128 SRAM with read hold register
// ============================================================================

module sram_256x128 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] write_data,
    output reg  [127:0] hold_data
);

    wire [127:0] macro_data;
    reg          read_pending;

    fakeram_256x128 macro (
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
