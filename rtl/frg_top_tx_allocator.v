// Link allocator at the band centre. Every cycle each free link picks one slice by round robin
// among the slices whose head packet names it, each slice takes one of the links that picked it
// by its own round robin, and the packet's length comes off that link's credits. A link needs
// two credits to start any packet, holds for a second cycle after a two-flit grant, and so does
// the granted slice.
module frg_top_tx_allocator (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        up,
    input  wire [7:0]  head_valid,
    input  wire [31:0] head_links,
    input  wire [7:0]  head_two,
    input  wire [3:0]  link_tx_credit,
    output wire [7:0]  pop,
    output reg  [7:0]  grant_valid,
    output reg  [15:0] grant_link,
    output wire [23:0] link_credit,
    output wire [3:0]  in_transfer
);

    function [7:0] lowest;
        input [7:0] bits;
        lowest = bits & (~bits + 8'd1);
    endfunction

    function [7:0] round_robin;
        input [7:0] request;
        input [7:0] priority_mask;
        round_robin = |(request & priority_mask) ? lowest(request & priority_mask) : lowest(request);
    endfunction

    // Link state
    reg [3:0] credit_return;
    reg [3:0] link_hold;
    reg [7:0] slice_hold;
    reg [7:0] priority_mask [0:3];

    always @(posedge clk) begin
        credit_return <= up ? link_tx_credit : 4'd0;
    end

    wire [3:0] link_free;
    wire [7:0] slice_free = head_valid & ~slice_hold;

    genvar link;

    // Requests by link
    wire [7:0] request_0 = slice_free & {8{link_free[0]}} & {head_links[28], head_links[24], head_links[20], head_links[16],
                                                            head_links[12], head_links[8], head_links[4], head_links[0]};
    wire [7:0] request_1 = slice_free & {8{link_free[1]}} & {head_links[29], head_links[25], head_links[21], head_links[17],
                                                            head_links[13], head_links[9], head_links[5], head_links[1]};
    wire [7:0] request_2 = slice_free & {8{link_free[2]}} & {head_links[30], head_links[26], head_links[22], head_links[18],
                                                            head_links[14], head_links[10], head_links[6], head_links[2]};
    wire [7:0] request_3 = slice_free & {8{link_free[3]}} & {head_links[31], head_links[27], head_links[23], head_links[19],
                                                            head_links[15], head_links[11], head_links[7], head_links[3]};

    // Each link picks a slice
    wire [7:0] pick_0 = round_robin(request_0, priority_mask[0]);
    wire [7:0] pick_1 = round_robin(request_1, priority_mask[1]);
    wire [7:0] pick_2 = round_robin(request_2, priority_mask[2]);
    wire [7:0] pick_3 = round_robin(request_3, priority_mask[3]);

    // Each slice takes one link. Taking the lowest would send every lone request to link 0,
    // so each slice keeps its own round-robin pointer over the links.
    wire [7:0] accept_0;
    wire [7:0] accept_1;
    wire [7:0] accept_2;
    wire [7:0] accept_3;

    genvar slice_index;
    generate
        for (slice_index = 0; slice_index < 8; slice_index = slice_index + 1) begin : gen_accept
            reg  [3:0] accept_mask;
            wire [3:0] offered = {pick_3[slice_index], pick_2[slice_index], pick_1[slice_index], pick_0[slice_index]};
            wire [3:0] preferred = offered & accept_mask;
            wire [3:0] chosen = |preferred ? preferred & (~preferred + 4'd1) : offered & (~offered + 4'd1);

            always @(posedge clk) begin
                if (!reset_n) begin
                    accept_mask <= 4'hF;
                end else if (|offered) begin
                    accept_mask <= ~((chosen << 1) - 4'd1);
                end
            end

            assign accept_0[slice_index] = chosen[0];
            assign accept_1[slice_index] = chosen[1];
            assign accept_2[slice_index] = chosen[2];
            assign accept_3[slice_index] = chosen[3];
        end
    endgenerate

    wire [3:0] taken = {|accept_3, |accept_2, |accept_1, |accept_0};
    wire [3:0] taken_two = {|(accept_3 & head_two), |(accept_2 & head_two), |(accept_1 & head_two), |(accept_0 & head_two)};

    assign pop = accept_0 | accept_1 | accept_2 | accept_3;

    // Grants to the staging FIFOs
    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
            grant_link[2*slice] <= accept_1[slice] | accept_3[slice];
            grant_link[2*slice+1] <= accept_2[slice] | accept_3[slice];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            grant_valid <= 8'd0;
            slice_hold <= 8'd0;
            link_hold <= 4'd0;
        end else begin
            grant_valid <= pop;
            slice_hold <= pop & head_two;
            link_hold <= taken_two;
        end
    end

    // Round-robin pointers move past the slice a link served
    always @(posedge clk) begin
        if (!reset_n) begin
            priority_mask[0] <= 8'hFF;
            priority_mask[1] <= 8'hFF;
            priority_mask[2] <= 8'hFF;
            priority_mask[3] <= 8'hFF;
        end else begin
            if (taken[0]) begin
                priority_mask[0] <= ~((accept_0 << 1) - 8'd1);
            end
            if (taken[1]) begin
                priority_mask[1] <= ~((accept_1 << 1) - 8'd1);
            end
            if (taken[2]) begin
                priority_mask[2] <= ~((accept_2 << 1) - 8'd1);
            end
            if (taken[3]) begin
                priority_mask[3] <= ~((accept_3 << 1) - 8'd1);
            end
        end
    end

    // Link credits, and the cycles until a granted packet's last flit has left the link output register
    generate
        for (link = 0; link < 4; link = link + 1) begin : gen_link
            reg [5:0] credit;
            reg [2:0] transfer_count;

            always @(posedge clk) begin
                if (!reset_n | !up) begin
                    credit <= 6'd0;
                end else if (taken_two[link]) begin
                    credit <= credit + {5'd0, credit_return[link]} - 6'd2;
                end else if (taken[link]) begin
                    credit <= credit + {5'd0, credit_return[link]} - 6'd1;
                end else begin
                    credit <= credit + {5'd0, credit_return[link]};
                end
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    transfer_count <= 3'd0;
                end else if (taken[link]) begin
                    transfer_count <= taken_two[link] ? 3'd5 : 3'd4;
                end else if (transfer_count != 3'd0) begin
                    transfer_count <= transfer_count - 3'd1;
                end
            end

            assign link_free[link] = !link_hold[link] & (credit[5:1] != 5'd0);
            assign link_credit[6*link +: 6] = credit;
            assign in_transfer[link] = transfer_count != 3'd0;
        end
    endgenerate

endmodule
