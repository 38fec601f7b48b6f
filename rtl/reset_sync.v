// =============================================================================
// reset_sync.v
// Reset synchronizer, asynchronous assert and synchronous release
// =============================================================================

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg first_stage;
    reg second_stage;

    // The only asynchronous clear of the design. Both flip-flops stay out of
    // the scan chains.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign rst_n_out = second_stage;

endmodule
