// ============================================================================
// window_buffer.v
// Two window halves of tone RAM
// ============================================================================

module window_buffer (
    input  wire         clk,

    // fill
    input  wire         fill_we_a,
    input  wire         fill_we_b,
    input  wire [7:0]   fill_addr,
    input  wire [191:0] fill_data,

    // processing reads
    input  wire         read_a,
    input  wire         read_b,
    input  wire [7:0]   read_addr,
    input  wire         read_select,
    output wire [191:0] read_word
);

    wire         ce_a   = fill_we_a | read_a;
    wire         ce_b   = fill_we_b | read_b;
    wire [7:0]   addr_a = fill_we_a ? fill_addr : read_addr;
    wire [7:0]   addr_b = fill_we_b ? fill_addr : read_addr;
    wire [127:0] hold_a_lo;
    wire [63:0]  hold_a_hi;
    wire [127:0] hold_b_lo;
    wire [63:0]  hold_b_hi;

    // half A
    sram_256x128 win_a_lo (
        .clk        (clk),
        .ce         (ce_a),
        .we         (fill_we_a),
        .addr       (addr_a),
        .write_data (fill_data[127:0]),
        .hold_data  (hold_a_lo)
    );

    sram_256x64 win_a_hi (
        .clk        (clk),
        .ce         (ce_a),
        .we         (fill_we_a),
        .addr       (addr_a),
        .write_data (fill_data[191:128]),
        .hold_data  (hold_a_hi)
    );

    // half B
    sram_256x128 win_b_lo (
        .clk        (clk),
        .ce         (ce_b),
        .we         (fill_we_b),
        .addr       (addr_b),
        .write_data (fill_data[127:0]),
        .hold_data  (hold_b_lo)
    );

    sram_256x64 win_b_hi (
        .clk        (clk),
        .ce         (ce_b),
        .we         (fill_we_b),
        .addr       (addr_b),
        .write_data (fill_data[191:128]),
        .hold_data  (hold_b_hi)
    );

    assign read_word = read_select ? {hold_b_hi, hold_b_lo} : {hold_a_hi, hold_a_lo};

endmodule
