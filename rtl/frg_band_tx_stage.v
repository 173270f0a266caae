// Staging FIFO above one slice. It holds up to 8 flits from the slice, writes the slice number
// into each header, and sends the allocator a descriptor (link mask, one or two flits) once the
// whole packet is in. A grant names the link, and the packet's flits then leave on consecutive
// cycles towards the link muxes, each returning one credit to the slice.
module frg_band_tx_stage #(
    parameter [2:0] SLICE = 3'd0
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         tx_valid,
    input  wire [127:0] tx_flit,
    input  wire [3:0]   tx_links,
    input  wire         tx_last,
    output reg          tx_credit,
    output reg          descriptor_valid,
    output reg  [3:0]   descriptor_links,
    output reg          descriptor_two,
    input  wire         grant_valid,
    input  wire [1:0]   grant_link,
    output reg  [3:0]   launch_links,
    output reg  [127:0] launch_flit,
    output reg  [3:0]   pending_links
);

    // Packet boundaries
    reg        at_start;
    reg  [3:0] packet_links;
    wire [3:0] links_now = at_start ? tx_links : packet_links;

    always @(posedge clk) begin
        if (!reset_n) begin
            at_start <= 1'b1;
        end else if (tx_valid) begin
            at_start <= tx_last;
        end
    end

    always @(posedge clk) begin
        if (tx_valid & at_start) begin
            packet_links <= tx_links;
        end
    end

    // Descriptor, sent when the last flit is in
    always @(posedge clk) begin
        descriptor_valid <= reset_n & tx_valid & tx_last;
        descriptor_links <= links_now;
        descriptor_two <= !at_start;
    end

    // Links named by a packet not yet handed to the allocator
    always @(posedge clk) begin
        if (!reset_n) begin
            pending_links <= 4'd0;
        end else begin
            pending_links <= (at_start ? 4'd0 : packet_links) | (descriptor_valid ? descriptor_links : 4'd0);
        end
    end

    // Flit store
    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    wire [127:0] write_flit = {tx_flit[127:19], at_start ? SLICE : tx_flit[18:16], tx_flit[15:0]};

    wire [129*8-1:0] entries;
    wire [128:0]     head_entry = entries[read_pointer*129 +: 129];

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_entry
            wire        entry_clk;
            reg [128:0] stored;

            frg_clock_gate u_gate (
                .clk         (clk),
                .enable      (tx_valid & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= {tx_last, write_flit};
            end

            assign entries[entry*129 +: 129] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, tx_valid};
        end
    end

    // Grant, registered at this end of the band
    reg       granted;
    reg [1:0] granted_link;

    always @(posedge clk) begin
        granted <= reset_n & grant_valid;
        granted_link <= grant_link;
    end

    // Read out, one flit a cycle; the second flit of a packet follows on the same link
    reg        second_flit;
    reg  [1:0] second_link;
    wire       read_now = granted | second_flit;
    wire [1:0] read_link = granted ? granted_link : second_link;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_pointer <= 3'd0;
            second_flit <= 1'b0;
            launch_links <= 4'd0;
            tx_credit <= 1'b0;
        end else begin
            read_pointer <= read_pointer + {2'd0, read_now};
            second_flit <= read_now & !head_entry[128];
            launch_links <= read_now ? 4'b0001 << read_link : 4'd0;
            tx_credit <= read_now;
        end
    end

    always @(posedge clk) begin
        second_link <= read_link;
        launch_flit <= head_entry[127:0];
    end

endmodule
