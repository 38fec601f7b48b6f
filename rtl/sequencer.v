// ============================================================================
// sequencer.v
// Window, pass and phase control
// ============================================================================

module sequencer #(
    parameter ENGINES = 8
) (
    input  wire        clk,
    input  wire        rst,

    // filled windows
    input  wire [1:0]  window_full,
    input  wire [9:0]  half_prb,
    input  wire [15:0] half_base,
    input  wire [3:0]  half_passes,
    input  wire [5:0]  half_blend,
    output reg         release_valid,
    output reg         release_half,
    output reg         process_half,

    // window reads
    output reg         window_read_a,
    output reg         window_read_b,
    output reg  [7:0]  window_read_addr,

    // matched filter
    output reg         mf_valid,
    output reg  [1:0]  mf_phase,
    output reg  [7:0]  mf_index,
    output reg         mf_bundle_first,
    output wire        mf_next_load,

    // decisions
    input  wire        dec_valid,
    input  wire [7:0]  dec_addr,
    input  wire [9:0]  dec_data,
    output reg         dec_ce,
    output reg         dec_we,
    output reg  [7:0]  dec_ram_addr,
    output reg  [31:0] dec_write_data,

    // estimates
    output reg         est_read_valid,
    output reg  [7:0]  est_read_bundle,
    input  wire        est_write_idle,
    input  wire        return_read_done,
    input  wire        close,

    // re-estimation
    input  wire        re_credit,
    input  wire        re_done,
    output wire        re_issue,
    output reg         re_valid,
    output reg         re_first,
    output reg         re_last,
    output reg  [7:0]  re_bundle,
    output reg         re_out_en,
    output reg  [2:0]  blend,

    // counters
    input  wire        sat_event,
    input  wire        marker_error,
    output reg  [15:0] windows,
    output reg  [15:0] saturations,
    output reg  [15:0] marker_errors,
    output reg         snapshot
);

    localparam integer LAST_PHASE  = 16 / ENGINES - 1;
    localparam [4:0] PREFETCH_WAIT = 5'd12;
    localparam [4:0] DRAIN_WAIT    = 5'd4;

    localparam IDLE       = 3'd0;
    localparam START      = 3'd1;
    localparam PREFETCH   = 3'd2;
    localparam DETECT     = 3'd3;
    localparam DETECT_END = 3'd4;
    localparam REEST_LOAD = 3'd5;
    localparam REEST      = 3'd6;
    localparam REEST_END  = 3'd7;

    reg [2:0] state;
    reg [7:0] window_tones;
    reg [3:0] window_bundles;
    reg [7:0] window_base;
    reg [1:0] window_passes;
    reg [1:0] pass;
    reg [7:0] tone;
    reg [4:0] position;
    reg [3:0] bundle;
    reg [7:0] bundle_address;
    reg [1:0] phase;
    reg [4:0] wait_count;
    reg       decisions_done;
    reg       returning;
    reg       reading;

    // ---------------------------------------------------------------- decisions

    wire last_pass       = pass == window_passes;
    wire last_tone       = tone == window_tones - 8'd1;
    wire last_position   = position == 5'd23;
    wire next_bundle     = bundle + 4'd1 < window_bundles;
    wire start_ok        = ~last_pass | ~returning;
    wire phase_end       = phase == LAST_PHASE[1:0];

    wire detect_issue    = (state == DETECT) & (phase == 2'd0);
    wire reest_issue     = (state == REEST) & (~last_pass | re_credit);
    wire prefetch_first  = (state == START) & start_ok;
    wire prefetch_next   = detect_issue & (position == 5'd1) & next_bundle;
    wire reest_load      = state == REEST_LOAD;
    wire reest_next      = reest_issue & (position == 5'd1) & next_bundle;
    wire est_read        = prefetch_first | prefetch_next | reest_load | reest_next;
    wire advance         = (state == DETECT) ? phase_end : reest_issue;
    wire pass_end        = (state == REEST_END) & (wait_count == DRAIN_WAIT) & re_done & est_write_idle;
    wire window_end      = pass_end & last_pass;

    wire [4:0] prb_next = process_half ? half_prb[9:5] : half_prb[4:0];

    assign re_issue = reest_issue & last_pass;

    // ---------------------------------------------------------------- window and pass

    always @(posedge clk) begin
        if (rst) begin
            state          <= IDLE;
            process_half   <= 1'b0;
            pass           <= 2'd1;
            release_valid  <= 1'b0;
            release_half   <= 1'b0;
            decisions_done <= 1'b0;
            wait_count     <= 5'd0;
        end else begin
            release_valid <= 1'b0;
            if (dec_valid & (dec_addr == window_tones - 8'd1)) begin
                decisions_done <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (window_full[process_half]) begin
                        pass  <= 2'd1;
                        state <= START;
                    end
                end
                START: begin
                    if (start_ok) begin
                        decisions_done <= 1'b0;
                        wait_count     <= 5'd0;
                        state          <= PREFETCH;
                    end
                end
                PREFETCH: begin
                    wait_count <= wait_count + 5'd1;
                    if (wait_count == PREFETCH_WAIT) begin
                        state <= DETECT;
                    end
                end
                DETECT: begin
                    if (phase_end & last_tone) begin
                        state <= DETECT_END;
                    end
                end
                DETECT_END: begin
                    if (decisions_done & ~reading) begin
                        state <= REEST_LOAD;
                    end
                end
                REEST_LOAD: begin
                    state <= REEST;
                end
                REEST: begin
                    if (reest_issue & last_tone) begin
                        wait_count <= 5'd0;
                        state      <= REEST_END;
                    end
                end
                default: begin
                    if (wait_count != DRAIN_WAIT) begin
                        wait_count <= wait_count + 5'd1;
                    end
                    if (window_end) begin
                        release_valid <= 1'b1;
                        release_half  <= process_half;
                        process_half  <= ~process_half;
                        state         <= IDLE;
                    end else if (pass_end) begin
                        pass  <= pass + 2'd1;
                        state <= START;
                    end
                end
            endcase
        end
    end

    // window parameters
    always @(posedge clk) begin
        if (state == IDLE) begin
            window_tones   <= {prb_next, 3'b000} + {1'b0, prb_next, 2'b00};
            window_bundles <= prb_next[4:1] + {3'd0, prb_next[0]};
            window_base    <= process_half ? half_base[15:8] : half_base[7:0];
            window_passes  <= process_half ? half_passes[3:2] : half_passes[1:0];
            blend          <= process_half ? half_blend[5:3] : half_blend[2:0];
        end
    end

    // The previous window's refined estimates are still being read while
    // this one detects. Its last pass waits for all of them to be taken, and
    // its first estimate write waits for all of them to be read, because a
    // one-window symbol reuses the same bundle addresses.
    always @(posedge clk) begin
        if (rst) begin
            returning <= 1'b0;
            reading   <= 1'b0;
        end else begin
            if (window_end) begin
                returning <= 1'b1;
                reading   <= 1'b1;
            end else begin
                if (close) begin
                    returning <= 1'b0;
                end
                if (return_read_done) begin
                    reading <= 1'b0;
                end
            end
        end
    end

    // ---------------------------------------------------------------- tone position

    always @(posedge clk) begin
        if ((state == START) | (state == DETECT_END)) begin
            tone           <= 8'd0;
            position       <= 5'd0;
            bundle         <= 4'd0;
            bundle_address <= window_base;
            phase          <= 2'd0;
        end else if (advance) begin
            tone     <= tone + 8'd1;
            position <= last_position ? 5'd0 : position + 5'd1;
            phase    <= 2'd0;
            if (last_position) begin
                bundle         <= bundle + 4'd1;
                bundle_address <= bundle_address + 8'd1;
            end
        end else if (state == DETECT) begin
            phase <= phase + 2'd1;
        end
    end

    // ---------------------------------------------------------------- memory requests

    always @(posedge clk) begin
        if (rst) begin
            window_read_a  <= 1'b0;
            window_read_b  <= 1'b0;
            est_read_valid <= 1'b0;
        end else begin
            window_read_a  <= (detect_issue | reest_issue) & ~process_half;
            window_read_b  <= (detect_issue | reest_issue) & process_half;
            est_read_valid <= est_read;
        end
    end

    always @(posedge clk) begin
        window_read_addr <= tone;
        est_read_bundle  <= (prefetch_first | reest_load) ? window_base : bundle_address + 8'd1;
    end

    // decision RAM
    always @(posedge clk) begin
        if (rst) begin
            dec_ce <= 1'b0;
            dec_we <= 1'b0;
        end else begin
            dec_ce <= dec_valid | reest_issue;
            dec_we <= dec_valid;
        end
    end

    always @(posedge clk) begin
        dec_ram_addr   <= dec_valid ? dec_addr : tone;
        dec_write_data <= {22'd0, dec_data};
    end

    // ---------------------------------------------------------------- datapath tags

    // Window and decision reads reach their hold registers three cycles after
    // the request, estimate reads four cycles after it.
    reg [1:0] mf_valid_delay;
    reg [1:0] mf_first_delay;
    reg [1:0] mf_phase_delay [0:1];
    reg [7:0] mf_index_delay [0:1];
    reg [3:0] load_delay;

    always @(posedge clk) begin
        if (rst) begin
            mf_valid_delay <= 2'd0;
            mf_valid       <= 1'b0;
            load_delay     <= 4'd0;
        end else begin
            mf_valid_delay <= {mf_valid_delay[0], state == DETECT};
            mf_valid       <= mf_valid_delay[1];
            load_delay     <= {load_delay[2:0], prefetch_first | prefetch_next};
        end
    end

    assign mf_next_load = load_delay[3];

    always @(posedge clk) begin
        mf_first_delay    <= {mf_first_delay[0], (position == 5'd0) & (phase == 2'd0)};
        mf_phase_delay[0] <= phase;
        mf_phase_delay[1] <= mf_phase_delay[0];
        mf_index_delay[0] <= tone;
        mf_index_delay[1] <= mf_index_delay[0];
        mf_bundle_first   <= mf_first_delay[1];
        mf_phase          <= mf_phase_delay[1];
        mf_index          <= mf_index_delay[1];
    end

    reg [1:0] re_valid_delay;
    reg [1:0] re_first_delay;
    reg [1:0] re_last_delay;
    reg [1:0] re_out_delay;
    reg [7:0] re_bundle_delay [0:1];

    always @(posedge clk) begin
        if (rst) begin
            re_valid_delay <= 2'd0;
            re_valid       <= 1'b0;
        end else begin
            re_valid_delay <= {re_valid_delay[0], reest_issue};
            re_valid       <= re_valid_delay[1];
        end
    end

    always @(posedge clk) begin
        re_first_delay     <= {re_first_delay[0], position == 5'd0};
        re_last_delay      <= {re_last_delay[0], last_position | last_tone};
        re_out_delay       <= {re_out_delay[0], last_pass};
        re_bundle_delay[0] <= bundle_address;
        re_bundle_delay[1] <= re_bundle_delay[0];
        re_first           <= re_first_delay[1];
        re_last            <= re_last_delay[1];
        re_out_en          <= re_out_delay[1];
        re_bundle          <= re_bundle_delay[1];
    end

    // ---------------------------------------------------------------- counters

    always @(posedge clk) begin
        if (rst) begin
            windows       <= 16'd0;
            saturations   <= 16'd0;
            marker_errors <= 16'd0;
            snapshot      <= 1'b0;
        end else begin
            snapshot <= close;
            if (close) begin
                windows <= windows + 16'd1;
            end
            if (sat_event & (saturations != 16'hffff)) begin
                saturations <= saturations + 16'd1;
            end
            if (marker_error & (marker_errors != 16'hffff)) begin
                marker_errors <= marker_errors + 16'd1;
            end
        end
    end

endmodule
