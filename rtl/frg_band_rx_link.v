// Receive side of one link: the port register, an 8-flit input buffer and the credit return.
// Each flit is tagged with its slice as it leaves the port register, from the header's slice
// field or, for a data flit, from the header that opened its packet. The head flit is offered
// to every slice and leaves when its slice's lane has a credit. With the buffer empty the port
// register bypasses it, so a header on the link reaches the slice pins one cycle later.
// The buffer's head is kept in a register of its own, loaded with the entry behind it as it
// leaves, so the broadcast to the slices starts at a register and a 2:1 choice rather than
// behind the 8:1 read of the buffer.
module frg_band_rx_link (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         up,
    input  wire         scan_en,
    input  wire         link_valid,
    input  wire [127:0] link_flit,
    output reg          link_credit,
    input  wire [7:0]   lane_ready,
    output wire [7:0]   slice_valid,
    output wire [127:0] slice_flit
);

    // Port register
    reg         input_valid;
    reg [127:0] input_flit;

    always @(posedge clk) begin
        input_valid <= reset_n & up & link_valid;
        input_flit <= link_flit;
    end

    // Packet framing
    reg  [1:0] remaining;
    reg  [2:0] packet_slice;
    wire       in_packet = remaining != 2'd0;
    wire [2:0] input_slice = in_packet ? packet_slice : input_flit[18:16];

    always @(posedge clk) begin
        if (!reset_n) begin
            remaining <= 2'd0;
        end else if (input_valid & in_packet) begin
            remaining <= remaining - 2'd1;
        end else if (input_valid & (input_flit[1:0] != 2'd0)) begin
            remaining <= input_flit[1:0] - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (input_valid & !in_packet) begin
            packet_slice <= input_flit[18:16];
        end
    end

    // Input buffer
    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [3:0] count;
    wire       buffer_empty = count == 4'd0;

    wire [131*8-1:0] entries;
    wire [130:0]     arriving = {input_slice, input_flit};
    reg  [130:0]     head_entry;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_entry
            wire        entry_clk;
            reg [130:0] stored;

            // Every arrival is written at the write pointer and a bypassed flit is not counted, so
            // the gate enable does not wait for the credit check
            frg_clock_gate u_gate (
                .clk         (clk),
                .enable      (input_valid & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= arriving;
            end

            assign entries[entry*131 +: 131] = stored;
        end
    endgenerate

    // Head of the link
    wire       head_valid = buffer_empty ? input_valid : 1'b1;
    wire [2:0] head_slice = buffer_empty ? input_slice : head_entry[130:128];
    wire       head_leaves = head_valid & lane_ready[head_slice];
    wire       bypass = buffer_empty & head_leaves;
    wire       push = input_valid & !bypass;
    wire       pop = head_leaves & !buffer_empty;

    assign slice_flit = buffer_empty ? input_flit : head_entry[127:0];
    assign slice_valid = {7'd0, head_leaves} << head_slice;

    // Head register: it holds the entry at the read pointer while the buffer is not empty. An
    // arrival into the empty buffer is the new head; as the head leaves, the entry behind it
    // (or the arrival written there in the same cycle) takes its place.
    wire [2:0]   next_pointer = read_pointer + 3'd1;
    wire [130:0] behind_head = (input_valid & (write_pointer == next_pointer))
                                ? arriving : entries[next_pointer*131 +: 131];
    wire         head_clk;

    frg_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (pop | (buffer_empty & input_valid)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_entry <= pop ? behind_head : arriving;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, push};
            read_pointer <= read_pointer + {2'd0, pop};
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    // Credit return: the buffer's 8 entries first, then one per flit that leaves
    reg  [3:0] credits_owed;
    wire       credit_now = up & (credits_owed != 4'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            credits_owed <= 4'd8;
            link_credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + {3'd0, head_leaves} - {3'd0, credit_now};
            link_credit <= credit_now;
        end
    end

endmodule
