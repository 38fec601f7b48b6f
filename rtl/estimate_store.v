// ============================================================================
// estimate_store.v
// Estimates RAM, bundle port and access arbitration
// ============================================================================

module estimate_store (
    input  wire         clk,
    input  wire         rst,

    // bundle input pins
    input  wire         bnd_in_valid,
    input  wire [99:0]  bnd_in_data,
    output reg          bnd_in_ready,

    // bundle output pins
    output reg          bnd_out_valid,
    output reg  [95:0]  bnd_out_data,
    input  wire         bnd_out_ready,

    // window events
    input  wire         open_valid,
    input  wire         open_half,
    input  wire [7:0]   open_base,
    input  wire [3:0]   open_bundles,
    input  wire         release_valid,
    input  wire         release_half,
    output reg          return_read_done,
    output reg          close,

    // datapath accesses
    input  wire         read_valid,
    input  wire [7:0]   read_bundle,
    output wire [127:0] hold_data,
    input  wire         write_valid,
    input  wire [7:0]   write_bundle,
    input  wire [95:0]  write_hi,
    output wire         write_idle,

    output reg          clear_done
);

    localparam SLOT_A      = 0;
    localparam SLOT_B      = 1;
    localparam SLOT_RETURN = 2;

    // ---------------------------------------------------------------- open windows

    reg [2:0] slot_valid;
    reg [7:0] slot_base    [0:2];
    reg [3:0] slot_bundles [0:2];
    reg [7:0] slot_limit   [0:2];
    reg       close_delayed;

    wire [1:0] open_slot    = {1'b0, open_half};
    wire [1:0] release_slot = {1'b0, release_half};

    // Opens and closes reach the table three cycles after their port events,
    // and an entry is checked two cycles after its own acceptance. An entry
    // therefore sees exactly the windows opened or closed in earlier cycles.
    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 3'b000;
        end else begin
            if (open_valid) begin
                slot_valid[open_slot] <= 1'b1;
            end
            if (release_valid) begin
                slot_valid[release_slot] <= 1'b0;
                slot_valid[SLOT_RETURN]  <= 1'b1;
            end
            if (close_delayed) begin
                slot_valid[SLOT_RETURN] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (open_valid) begin
            slot_base[open_slot]    <= open_base;
            slot_bundles[open_slot] <= open_bundles;
            slot_limit[open_slot]   <= open_base + {4'd0, open_bundles};
        end
        if (release_valid) begin
            slot_base[SLOT_RETURN]    <= slot_base[release_slot];
            slot_bundles[SLOT_RETURN] <= slot_bundles[release_slot];
            slot_limit[SLOT_RETURN]   <= slot_limit[release_slot];
        end
    end

    // ---------------------------------------------------------------- bundle input

    reg        entry_new;
    reg        entry_waiting;
    reg        entry_commit;
    reg [99:0] entry_data;
    reg [7:0]  entry_index;
    reg [7:0]  last_index;

    wire in_a      = (entry_index >= slot_base[SLOT_A]) & (entry_index < slot_limit[SLOT_A]);
    wire in_b      = (entry_index >= slot_base[SLOT_B]) & (entry_index < slot_limit[SLOT_B]);
    wire in_return = (entry_index >= slot_base[SLOT_RETURN]) & (entry_index < slot_limit[SLOT_RETURN]);
    wire contained = (slot_valid[SLOT_A] & in_a) | (slot_valid[SLOT_B] & in_b) | (slot_valid[SLOT_RETURN] & in_return);

    wire entry_request = (entry_waiting & ~contained) | entry_commit;
    wire grant_entry;

    always @(posedge clk) begin
        if (rst) begin
            entry_new <= 1'b0;
        end else begin
            entry_new <= bnd_in_valid & bnd_in_ready;
        end
    end

    always @(posedge clk) begin
        if (bnd_in_ready) begin
            entry_data <= bnd_in_data;
        end
    end

    wire [7:0] index_next = entry_data[99] ? 8'd0 : last_index + 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            last_index <= 8'hff;
        end else if (entry_new) begin
            last_index <= index_next;
        end
    end

    always @(posedge clk) begin
        if (entry_new) begin
            entry_index <= index_next;
        end
    end

    // A waiting entry that finds no open window is committed, so a window
    // opening while it waits for its write cycle does not hold it again.
    always @(posedge clk) begin
        if (rst) begin
            entry_waiting <= 1'b0;
            entry_commit  <= 1'b0;
        end else begin
            if (entry_new) begin
                entry_waiting <= 1'b1;
            end else if (entry_waiting & ~contained) begin
                entry_waiting <= 1'b0;
            end
            if (entry_waiting & ~contained & ~grant_entry) begin
                entry_commit <= 1'b1;
            end else if (grant_entry) begin
                entry_commit <= 1'b0;
            end
        end
    end

    wire entry_busy = entry_new | ((entry_waiting | entry_commit) & ~grant_entry);

    always @(posedge clk) begin
        if (rst) begin
            bnd_in_ready <= 1'b0;
        end else begin
            bnd_in_ready <= clear_done & ~bnd_in_ready & ~entry_busy;
        end
    end

    // ---------------------------------------------------------------- estimate writes

    reg        write_pending;
    reg [7:0]  pending_bundle;
    reg [95:0] pending_hi;
    reg [2:0]  modulation [0:15];
    wire       grant_write;

    always @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else if (write_valid) begin
            write_pending <= 1'b1;
        end else if (grant_write) begin
            write_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (write_valid) begin
            pending_bundle <= write_bundle;
            pending_hi     <= write_hi;
        end
    end

    assign write_idle = ~write_pending & ~write_valid;

    // ---------------------------------------------------------------- returns

    reg       return_active;
    reg [7:0] return_bundle;
    reg [3:0] return_left;
    reg [1:0] return_held;
    reg       return_popped;
    wire      grant_return;

    wire return_request = return_active & (return_held < 2'd2);

    always @(posedge clk) begin
        if (rst) begin
            return_active    <= 1'b0;
            return_read_done <= 1'b0;
        end else begin
            return_read_done <= 1'b0;
            if (release_valid) begin
                return_active <= 1'b1;
            end else if (grant_return & (return_left == 4'd1)) begin
                return_active    <= 1'b0;
                return_read_done <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (release_valid) begin
            return_bundle <= slot_base[release_slot];
            return_left   <= slot_bundles[release_slot];
        end else if (grant_return) begin
            return_bundle <= return_bundle + 8'd1;
            return_left   <= return_left - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            return_held <= 2'd0;
        end else begin
            return_held <= return_held + {1'b0, grant_return} - {1'b0, return_popped};
        end
    end

    // ---------------------------------------------------------------- arbitration

    reg [7:0] clear_address;

    assign grant_write  = clear_done & ~read_valid & write_pending;
    assign grant_entry  = clear_done & ~read_valid & ~write_pending & entry_request;
    assign grant_return = clear_done & ~read_valid & ~write_pending & ~entry_request & return_request;

    always @(posedge clk) begin
        if (rst) begin
            clear_done    <= 1'b0;
            clear_address <= 8'd0;
        end else if (~clear_done) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hff) begin
                clear_done <= 1'b1;
            end
        end
    end

    reg         ram_ce;
    reg         ram_we;
    reg [7:0]   ram_addr;
    reg [127:0] ram_data;

    always @(posedge clk) begin
        if (rst) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= ~clear_done | read_valid | write_pending | entry_request | return_request;
            ram_we <= ~clear_done | (~read_valid & (write_pending | entry_request));
        end
    end

    always @(posedge clk) begin
        if (~clear_done) begin
            ram_addr <= clear_address;
        end else if (read_valid) begin
            ram_addr <= read_bundle;
        end else if (write_pending) begin
            ram_addr <= pending_bundle;
        end else if (entry_request) begin
            ram_addr <= entry_index;
        end else begin
            ram_addr <= return_bundle;
        end
    end

    // The write data are chosen without the entry check, which is late. A
    // read or a return leaves them unused.
    always @(posedge clk) begin
        if (~clear_done) begin
            ram_data <= 128'd0;
        end else if (write_pending) begin
            ram_data <= {29'd0, modulation[pending_bundle[3:0]], pending_hi};
        end else begin
            ram_data <= {29'd0, entry_data[98:0]};
        end
    end

    sram_256x128 est (
        .clk        (clk),
        .ce         (ram_ce),
        .we         (ram_we),
        .addr       (ram_addr),
        .write_data (ram_data),
        .hold_data  (hold_data)
    );

    // ---------------------------------------------------------------- read tags

    reg [2:0] tag_read;
    reg [2:0] tag_return;
    reg [2:0] tag_last;
    reg [3:0] tag_bundle [0:2];

    always @(posedge clk) begin
        if (rst) begin
            tag_read   <= 3'd0;
            tag_return <= 3'd0;
        end else begin
            tag_read   <= {tag_read[1:0], clear_done & read_valid};
            tag_return <= {tag_return[1:0], grant_return};
        end
    end

    always @(posedge clk) begin
        tag_last      <= {tag_last[1:0], return_left == 4'd1};
        tag_bundle[0] <= read_bundle[3:0];
        tag_bundle[1] <= tag_bundle[0];
        tag_bundle[2] <= tag_bundle[1];
    end

    // The modulation bits are kept from each bundle read, because the
    // refined estimate comes back without them and the RAM has no bit mask.
    // A window's bundles differ in their low four bits.
    always @(posedge clk) begin
        if (tag_read[2]) begin
            modulation[tag_bundle[2]] <= hold_data[98:96];
        end
    end

    // ---------------------------------------------------------------- output buffer

    reg [95:0] queue_data [0:1];
    reg [1:0]  queue_last;
    reg        queue_write;
    reg        queue_read;
    reg [1:0]  queue_count;
    reg        bnd_out_last;

    wire push = tag_return[2];
    wire take = bnd_out_valid & bnd_out_ready;
    wire pop  = (queue_count != 2'd0) & (~bnd_out_valid | bnd_out_ready);

    always @(posedge clk) begin
        if (push) begin
            queue_data[queue_write] <= hold_data[95:0];
            queue_last[queue_write] <= tag_last[2];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write   <= 1'b0;
            queue_read    <= 1'b0;
            queue_count   <= 2'd0;
            return_popped <= 1'b0;
        end else begin
            queue_write   <= queue_write ^ push;
            queue_read    <= queue_read ^ pop;
            queue_count   <= queue_count + {1'b0, push} - {1'b0, pop};
            return_popped <= pop;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bnd_out_valid <= 1'b0;
        end else if (pop) begin
            bnd_out_valid <= 1'b1;
        end else if (take) begin
            bnd_out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            bnd_out_data <= queue_data[queue_read];
            bnd_out_last <= queue_last[queue_read];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            close         <= 1'b0;
            close_delayed <= 1'b0;
        end else begin
            close         <= take & bnd_out_last;
            close_delayed <= close;
        end
    end

endmodule
