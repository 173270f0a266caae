// Link transmit: a staging FIFO above each slice, descriptor queues and the allocator at the
// band centre, and the link muxes into the link output registers. A grant reaches the staging
// FIFO one cycle later, its flit is read out the cycle after, and the link mux loads the output
// register in the next, so a packet granted in cycle g is on link_tx_* from cycle g+4.
module frg_link_tx (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [7:0]   slice_reset_n,
    input  wire         up,
    input  wire         scan_en,
    input  wire [7:0]   slice_tx_valid,
    input  wire [1023:0] slice_tx_flit,
    input  wire [31:0]  slice_tx_links,
    input  wire [7:0]   slice_tx_last,
    output wire [7:0]   slice_tx_credit,
    input  wire [31:0]  slice_link_busy,
    output reg  [3:0]   link_tx_valid,
    output reg  [511:0] link_tx_flit,
    input  wire [3:0]   link_tx_credit,
    output wire [3:0]   link_empty,
    output wire [23:0]  link_credit
);

    wire [7:0]    descriptor_valid;
    wire [31:0]   descriptor_links;
    wire [7:0]    descriptor_two;
    wire [7:0]    grant_valid;
    wire [15:0]   grant_link;
    wire [31:0]   launch_links;
    wire [1023:0] launch_flit;
    wire [31:0]   pending_links;

    // Staging FIFOs, each placed above its slice
    frg_band_tx_stage #(.SLICE(3'd0)) u_stage0 (
        .clk              (clk),
        .reset_n          (slice_reset_n[0]),
        .scan_en          (scan_en),
        .tx_valid         (slice_tx_valid[0]),
        .tx_flit          (slice_tx_flit[127:0]),
        .tx_links         (slice_tx_links[3:0]),
        .tx_last          (slice_tx_last[0]),
        .tx_credit        (slice_tx_credit[0]),
        .descriptor_valid (descriptor_valid[0]),
        .descriptor_links (descriptor_links[3:0]),
        .descriptor_two   (descriptor_two[0]),
        .grant_valid      (grant_valid[0]),
        .grant_link       (grant_link[1:0]),
        .launch_links     (launch_links[3:0]),
        .launch_flit      (launch_flit[127:0]),
        .pending_links    (pending_links[3:0])
    );

    frg_band_tx_stage #(.SLICE(3'd1)) u_stage1 (
        .clk              (clk),
        .reset_n          (slice_reset_n[1]),
        .scan_en          (scan_en),
        .tx_valid         (slice_tx_valid[1]),
        .tx_flit          (slice_tx_flit[255:128]),
        .tx_links         (slice_tx_links[7:4]),
        .tx_last          (slice_tx_last[1]),
        .tx_credit        (slice_tx_credit[1]),
        .descriptor_valid (descriptor_valid[1]),
        .descriptor_links (descriptor_links[7:4]),
        .descriptor_two   (descriptor_two[1]),
        .grant_valid      (grant_valid[1]),
        .grant_link       (grant_link[3:2]),
        .launch_links     (launch_links[7:4]),
        .launch_flit      (launch_flit[255:128]),
        .pending_links    (pending_links[7:4])
    );

    frg_band_tx_stage #(.SLICE(3'd2)) u_stage2 (
        .clk              (clk),
        .reset_n          (slice_reset_n[2]),
        .scan_en          (scan_en),
        .tx_valid         (slice_tx_valid[2]),
        .tx_flit          (slice_tx_flit[383:256]),
        .tx_links         (slice_tx_links[11:8]),
        .tx_last          (slice_tx_last[2]),
        .tx_credit        (slice_tx_credit[2]),
        .descriptor_valid (descriptor_valid[2]),
        .descriptor_links (descriptor_links[11:8]),
        .descriptor_two   (descriptor_two[2]),
        .grant_valid      (grant_valid[2]),
        .grant_link       (grant_link[5:4]),
        .launch_links     (launch_links[11:8]),
        .launch_flit      (launch_flit[383:256]),
        .pending_links    (pending_links[11:8])
    );

    frg_band_tx_stage #(.SLICE(3'd3)) u_stage3 (
        .clk              (clk),
        .reset_n          (slice_reset_n[3]),
        .scan_en          (scan_en),
        .tx_valid         (slice_tx_valid[3]),
        .tx_flit          (slice_tx_flit[511:384]),
        .tx_links         (slice_tx_links[15:12]),
        .tx_last          (slice_tx_last[3]),
        .tx_credit        (slice_tx_credit[3]),
        .descriptor_valid (descriptor_valid[3]),
        .descriptor_links (descriptor_links[15:12]),
        .descriptor_two   (descriptor_two[3]),
        .grant_valid      (grant_valid[3]),
        .grant_link       (grant_link[7:6]),
        .launch_links     (launch_links[15:12]),
        .launch_flit      (launch_flit[511:384]),
        .pending_links    (pending_links[15:12])
    );

    frg_band_tx_stage #(.SLICE(3'd4)) u_stage4 (
        .clk              (clk),
        .reset_n          (slice_reset_n[4]),
        .scan_en          (scan_en),
        .tx_valid         (slice_tx_valid[4]),
        .tx_flit          (slice_tx_flit[639:512]),
        .tx_links         (slice_tx_links[19:16]),
        .tx_last          (slice_tx_last[4]),
        .tx_credit        (slice_tx_credit[4]),
        .descriptor_valid (descriptor_valid[4]),
        .descriptor_links (descriptor_links[19:16]),
        .descriptor_two   (descriptor_two[4]),
        .grant_valid      (grant_valid[4]),
        .grant_link       (grant_link[9:8]),
        .launch_links     (launch_links[19:16]),
        .launch_flit      (launch_flit[639:512]),
        .pending_links    (pending_links[19:16])
    );

    frg_band_tx_stage #(.SLICE(3'd5)) u_stage5 (
        .clk              (clk),
        .reset_n          (slice_reset_n[5]),
        .scan_en          (scan_en),
        .tx_valid         (slice_tx_valid[5]),
        .tx_flit          (slice_tx_flit[767:640]),
        .tx_links         (slice_tx_links[23:20]),
        .tx_last          (slice_tx_last[5]),
        .tx_credit        (slice_tx_credit[5]),
        .descriptor_valid (descriptor_valid[5]),
        .descriptor_links (descriptor_links[23:20]),
        .descriptor_two   (descriptor_two[5]),
        .grant_valid      (grant_valid[5]),
        .grant_link       (grant_link[11:10]),
        .launch_links     (launch_links[23:20]),
        .launch_flit      (launch_flit[767:640]),
        .pending_links    (pending_links[23:20])
    );

    frg_band_tx_stage #(.SLICE(3'd6)) u_stage6 (
        .clk              (clk),
        .reset_n          (slice_reset_n[6]),
        .scan_en          (scan_en),
        .tx_valid         (slice_tx_valid[6]),
        .tx_flit          (slice_tx_flit[895:768]),
        .tx_links         (slice_tx_links[27:24]),
        .tx_last          (slice_tx_last[6]),
        .tx_credit        (slice_tx_credit[6]),
        .descriptor_valid (descriptor_valid[6]),
        .descriptor_links (descriptor_links[27:24]),
        .descriptor_two   (descriptor_two[6]),
        .grant_valid      (grant_valid[6]),
        .grant_link       (grant_link[13:12]),
        .launch_links     (launch_links[27:24]),
        .launch_flit      (launch_flit[895:768]),
        .pending_links    (pending_links[27:24])
    );

    frg_band_tx_stage #(.SLICE(3'd7)) u_stage7 (
        .clk              (clk),
        .reset_n          (slice_reset_n[7]),
        .scan_en          (scan_en),
        .tx_valid         (slice_tx_valid[7]),
        .tx_flit          (slice_tx_flit[1023:896]),
        .tx_links         (slice_tx_links[31:28]),
        .tx_last          (slice_tx_last[7]),
        .tx_credit        (slice_tx_credit[7]),
        .descriptor_valid (descriptor_valid[7]),
        .descriptor_links (descriptor_links[31:28]),
        .descriptor_two   (descriptor_two[7]),
        .grant_valid      (grant_valid[7]),
        .grant_link       (grant_link[15:14]),
        .launch_links     (launch_links[31:28]),
        .launch_flit      (launch_flit[1023:896]),
        .pending_links    (pending_links[31:28])
    );

    // Descriptors, registered on arrival at the centre
    reg [7:0]  received_valid;
    reg [31:0] received_links;
    reg [7:0]  received_two;

    always @(posedge clk) begin
        received_valid <= reset_n ? descriptor_valid : 8'd0;
        received_links <= descriptor_links;
        received_two <= descriptor_two;
    end

    // Descriptor queues
    wire [7:0]  head_two;
    wire [7:0]  kept_valid;
    wire [47:0] kept_entry;
    wire [7:0]  popped_valid;
    wire [47:0] popped_entry;
    wire [31:0] queued_links;
    wire [31:0] received_busy;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_queue
            // A packet that names one link is marked on its way into the queue, off the allocator's path
            wire [3:0] links = received_links[4*slice +: 4];
            wire       single = |links & ~|(links & (links - 4'd1));

            frg_band_tx_queue u_queue (
                .clk          (clk),
                .reset_n      (reset_n),
                .push         (received_valid[slice]),
                .push_entry   ({single, received_two[slice], links}),
                .granted      (grant_valid[slice]),
                .head_two     (head_two[slice]),
                .kept_valid   (kept_valid[slice]),
                .kept_entry   (kept_entry[6*slice +: 6]),
                .popped_valid (popped_valid[slice]),
                .popped_entry (popped_entry[6*slice +: 6]),
                .queued_links (queued_links[4*slice +: 4])
            );

            assign received_busy[4*slice +: 4] = received_links[4*slice +: 4] & {4{received_valid[slice]}};
        end
    endgenerate

    // Allocator
    wire [3:0] in_transfer;

    frg_top_tx_allocator u_allocator (
        .clk            (clk),
        .reset_n        (reset_n),
        .up             (up),
        .kept_valid     (kept_valid),
        .kept_entry     (kept_entry),
        .popped_valid   (popped_valid),
        .popped_entry   (popped_entry),
        .head_two       (head_two),
        .link_tx_credit (link_tx_credit),
        .grant_valid    (grant_valid),
        .grant_link     (grant_link),
        .link_credit    (link_credit),
        .in_transfer    (in_transfer)
    );

    // Link muxes, one OR tree per side of the centre
    reg [3:0]   west_valid;
    reg [3:0]   east_valid;
    reg [511:0] west_flit;
    reg [511:0] east_flit;
    integer link;
    integer side_slice;

    always @(*) begin
        west_valid = 4'd0;
        east_valid = 4'd0;
        west_flit = 512'd0;
        east_flit = 512'd0;
        for (link = 0; link < 4; link = link + 1) begin
            for (side_slice = 0; side_slice < 4; side_slice = side_slice + 1) begin
                west_valid[link] = west_valid[link] | launch_links[4*side_slice + link];
                east_valid[link] = east_valid[link] | launch_links[4*side_slice + 16 + link];
                west_flit[128*link +: 128] = west_flit[128*link +: 128]
                                           | (launch_flit[128*side_slice +: 128] & {128{launch_links[4*side_slice + link]}});
                east_flit[128*link +: 128] = east_flit[128*link +: 128]
                                           | (launch_flit[128*side_slice + 512 +: 128] & {128{launch_links[4*side_slice + 16 + link]}});
            end
        end
    end

    // Link output registers
    always @(posedge clk) begin
        link_tx_valid <= reset_n ? (west_valid | east_valid) : 4'd0;
        link_tx_flit <= west_flit | east_flit;
    end

    // Link status: nothing queued for the link in a slice, in the band or on its way out
    reg [31:0] slice_busy;
    reg [31:0] staged_busy;
    wire [31:0] any_busy = slice_busy | staged_busy | received_busy | queued_links;
    wire [3:0]  link_busy;

    always @(posedge clk) begin
        slice_busy <= slice_link_busy;
        staged_busy <= pending_links;
    end

    genvar status_link;
    generate
        for (status_link = 0; status_link < 4; status_link = status_link + 1) begin : gen_status
            reg [3:0] empty_history;

            assign link_busy[status_link] = in_transfer[status_link]
                | any_busy[status_link] | any_busy[status_link + 4] | any_busy[status_link + 8] | any_busy[status_link + 12]
                | any_busy[status_link + 16] | any_busy[status_link + 20] | any_busy[status_link + 24] | any_busy[status_link + 28];

            // A packet can be out of sight for a cycle or two between the slice and the band, so a
            // link reads empty only after four quiet cycles
            always @(posedge clk) begin
                if (!reset_n) begin
                    empty_history <= 4'hF;
                end else begin
                    empty_history <= {empty_history[2:0], !link_busy[status_link]};
                end
            end

            assign link_empty[status_link] = &empty_history;
        end
    endgenerate

endmodule
