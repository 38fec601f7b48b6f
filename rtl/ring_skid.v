// =============================================================================
// ring_skid.v
// Two-entry skid buffer at the ring output pins
// =============================================================================

module ring_skid (
    input  wire       clk,
    input  wire       rst,
    input  wire       push,
    input  wire       push_first,
    input  wire [7:0] push_data,
    output wire       space,
    output wire [1:0] count,
    output wire       out_valid,
    input  wire       out_ready,
    output wire       out_first,
    output wire [7:0] out_data
);

    reg       main_valid;
    reg       main_first;
    reg [7:0] main_data;
    reg       skid_valid;
    reg       skid_first;
    reg [7:0] skid_data;

    wire      pop;
    wire      take;
    wire      main_load;
    wire      skid_load;
    wire      skid_move;

    // out_ready reaches only these terms
    assign pop = main_valid & out_ready;
    assign take = push & ~skid_valid;
    assign main_load = take & (~main_valid | pop);
    assign skid_load = take & main_valid & ~pop;
    assign skid_move = skid_valid & pop;

    // ------------------------------------------------------------ main entry
    always @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
        end else if (main_load | skid_move) begin
            main_valid <= 1'b1;
        end else if (pop) begin
            main_valid <= 1'b0;
        end
    end

    // The first flag drives a port directly, so it must be known after reset.
    always @(posedge clk) begin
        if (rst) begin
            main_first <= 1'b0;
        end else if (skid_move) begin
            main_first <= skid_first;
        end else if (main_load) begin
            main_first <= push_first;
        end
    end

    always @(posedge clk) begin
        if (skid_move) begin
            main_data <= skid_data;
        end else if (main_load) begin
            main_data <= push_data;
        end
    end

    // ------------------------------------------------------------ skid entry
    always @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else if (skid_load) begin
            skid_valid <= 1'b1;
        end else if (skid_move) begin
            skid_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (skid_load) begin
            skid_first <= push_first;
            skid_data <= push_data;
        end
    end

    // the skid entry is only ever filled behind a full main entry
    assign space = ~skid_valid;
    assign count = {skid_valid, main_valid & ~skid_valid};
    assign out_valid = main_valid;
    assign out_first = main_first;
    assign out_data = main_data;

endmodule
