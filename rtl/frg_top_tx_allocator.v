// Link allocator at the band centre. A head packet that names one link (every strict packet) can
// leave only there, so each free link first grants such a packet, by its own round robin over the
// slices. The free links that no such packet wants are shared out among the relaxed head packets,
// oldest first. The k-th of those links, counted from a start link that turns every cycle, takes
// the relaxed packet that has k older ones waiting, so no slice is offered two links. A link needs
// two credits to start any packet, and a two-flit grant holds the link and the slice for a second
// cycle.
module frg_top_tx_allocator (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        up,
    input  wire [7:0]  head_two,
    input  wire [7:0]  kept_valid,
    input  wire [47:0] kept_entry,
    input  wire [7:0]  popped_valid,
    input  wire [47:0] popped_entry,
    input  wire [3:0]  link_tx_credit,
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

    // Sum of two counts kept as thermometer codes (bit k: at least k+1), saturating at four
    function [3:0] count_sum;
        input [3:0] a;
        input [3:0] b;
        begin
            count_sum[0] = a[0] | b[0];
            count_sum[1] = a[1] | b[1] | (a[0] & b[0]);
            count_sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
            count_sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        end
    endfunction

    // Set bits of a vector counted to four, one-hot over 0 to 3 and none from four on
    function [3:0] rank_of;
        input [7:0] bits;
        reg   [3:0] count;
        begin
            count = count_sum(count_sum(count_sum({3'd0, bits[0]}, {3'd0, bits[1]}),
                                        count_sum({3'd0, bits[2]}, {3'd0, bits[3]})),
                              count_sum(count_sum({3'd0, bits[4]}, {3'd0, bits[5]}),
                                        count_sum({3'd0, bits[6]}, {3'd0, bits[7]})));
            rank_of = {count[2] & !count[3], count[1] & !count[2], count[0] & !count[1], !count[0]};
        end
    endfunction

    // Slices whose one-hot rank matches a link's
    function [7:0] ranked;
        input [31:0] slice_ranks;
        input [3:0]  rank;
        integer      position;
        begin
            for (position = 0; position < 8; position = position + 1) begin
                ranked[position] = |(slice_ranks[4*position +: 4] & rank);
            end
        end
    endfunction

    // For each link, the links counted ahead of it from a start link
    function [15:0] links_ahead;
        input [1:0] start;
        reg   [1:0] place;
        reg   [1:0] other_place;
        integer     link_index;
        integer     other;
        begin
            for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
                for (other = 0; other < 4; other = other + 1) begin
                    place = link_index[1:0] - start;
                    other_place = other[1:0] - start;
                    links_ahead[4*link_index + other] = other_place < place;
                end
            end
        end
    endfunction

    // Link state
    reg [3:0] credit_return;
    reg [7:0] priority_mask [0:3];
    reg [2:0] turn;

    always @(posedge clk) begin
        credit_return <= up ? link_tx_credit : 4'd0;
    end

    wire [3:0] link_free;
    wire [7:0] pop;
    reg        starving;

    // Next cycle's head packets
    // For each slice that will be free, whether its packet names one link or several, and which,
    // is kept in registers so that none of it is worked out on the allocation path. The queue
    // offers the head for both outcomes of this cycle's grant, which only selects one. A slice
    // granted a two-flit packet is not free in the next cycle, while it sends the second flit.
    reg [7:0]  relaxed_free;
    reg [31:0] single_names;
    reg [31:0] relaxed_names;

    reg [7:0]  free_next;
    reg [7:0]  single_next;
    reg [31:0] links_next;
    integer    next_slice;

    always @(*) begin
        for (next_slice = 0; next_slice < 8; next_slice = next_slice + 1) begin
            if (pop[next_slice]) begin
                free_next[next_slice] = popped_valid[next_slice] & !head_two[next_slice];
                single_next[next_slice] = popped_entry[6*next_slice+5];
                links_next[4*next_slice +: 4] = popped_entry[6*next_slice +: 4];
            end else begin
                free_next[next_slice] = kept_valid[next_slice];
                single_next[next_slice] = kept_entry[6*next_slice+5];
                links_next[4*next_slice +: 4] = kept_entry[6*next_slice +: 4];
            end
        end
    end

    always @(posedge clk) begin
        for (next_slice = 0; next_slice < 8; next_slice = next_slice + 1) begin
            if (!reset_n) begin
                relaxed_free[next_slice] <= 1'b0;
                single_names[4*next_slice +: 4] <= 4'd0;
                relaxed_names[4*next_slice +: 4] <= 4'd0;
            end else begin
                relaxed_free[next_slice] <= free_next[next_slice] & !single_next[next_slice];
                single_names[4*next_slice +: 4] <= {4{free_next[next_slice] & single_next[next_slice]}}
                                                 & links_next[4*next_slice +: 4];
                relaxed_names[4*next_slice +: 4] <= {4{free_next[next_slice] & !single_next[next_slice]}}
                                                  & links_next[4*next_slice +: 4];
            end
        end
    end

    // Free slices whose packet names each link, by kind
    wire [7:0] single_0 = {single_names[28], single_names[24], single_names[20], single_names[16],
                           single_names[12], single_names[8], single_names[4], single_names[0]};
    wire [7:0] single_1 = {single_names[29], single_names[25], single_names[21], single_names[17],
                           single_names[13], single_names[9], single_names[5], single_names[1]};
    wire [7:0] single_2 = {single_names[30], single_names[26], single_names[22], single_names[18],
                           single_names[14], single_names[10], single_names[6], single_names[2]};
    wire [7:0] single_3 = {single_names[31], single_names[27], single_names[23], single_names[19],
                           single_names[15], single_names[11], single_names[7], single_names[3]};
    wire [7:0] relaxed_0 = {relaxed_names[28], relaxed_names[24], relaxed_names[20], relaxed_names[16],
                            relaxed_names[12], relaxed_names[8], relaxed_names[4], relaxed_names[0]};
    wire [7:0] relaxed_1 = {relaxed_names[29], relaxed_names[25], relaxed_names[21], relaxed_names[17],
                            relaxed_names[13], relaxed_names[9], relaxed_names[5], relaxed_names[1]};
    wire [7:0] relaxed_2 = {relaxed_names[30], relaxed_names[26], relaxed_names[22], relaxed_names[18],
                            relaxed_names[14], relaxed_names[10], relaxed_names[6], relaxed_names[2]};
    wire [7:0] relaxed_3 = {relaxed_names[31], relaxed_names[27], relaxed_names[23], relaxed_names[19],
                            relaxed_names[15], relaxed_names[11], relaxed_names[7], relaxed_names[3]};

    wire [3:0] single_wanted = {|single_3, |single_2, |single_1, |single_0};
    wire [3:0] relaxed_wanted = {|relaxed_3, |relaxed_2, |relaxed_1, |relaxed_0};

    // Links open to relaxed packets
    // A link that a single-link packet wants is kept for it. A relaxed packet that has waited 16
    // cycles opens every link that relaxed packets name, so strict traffic on all four links
    // cannot hold it off for ever.
    wire [3:0]  open = link_free & relaxed_wanted & (~single_wanted | {4{starving}});
    wire [15:0] ahead = links_ahead(turn[1:0]);

    wire [3:0] rank_0 = {4{open[0]}} & rank_of({4'd0, open & ahead[3:0]});
    wire [3:0] rank_1 = {4{open[1]}} & rank_of({4'd0, open & ahead[7:4]});
    wire [3:0] rank_2 = {4{open[2]}} & rank_of({4'd0, open & ahead[11:8]});
    wire [3:0] rank_3 = {4{open[3]}} & rank_of({4'd0, open & ahead[15:12]});

    // Age order of the relaxed packets
    // One flop for each pair of slices says which one's packet is older, so a packet's rank is a
    // single count of the older ones waiting and needs no pointer. A packet that is new in the next
    // cycle, because its slice had none or has just sent one, becomes younger than every packet
    // that stays. Between two new ones the slice nearer a start slice that turns every cycle counts
    // as older, so that no slice is always last.
    reg  [7:0]  relaxed_new;
    wire [63:0] older;
    wire [31:0] slice_rank;
    integer     new_slice;

    always @(*) begin
        for (new_slice = 0; new_slice < 8; new_slice = new_slice + 1) begin
            if (pop[new_slice]) begin
                relaxed_new[new_slice] = popped_valid[new_slice] & !head_two[new_slice] & !popped_entry[6*new_slice+5];
            end else begin
                relaxed_new[new_slice] = kept_valid[new_slice] & !kept_entry[6*new_slice+5] & !relaxed_free[new_slice];
            end
        end
    end

    genvar younger;
    genvar elder;
    generate
        for (younger = 0; younger < 8; younger = younger + 1) begin : gen_age
            assign older[9*younger] = 1'b0;

            for (elder = younger + 1; elder < 8; elder = elder + 1) begin : gen_pair
                // Set while the packet of the higher slice is the older one
                reg  higher_older;
                wire [2:0] lower_place = younger[2:0] - turn;
                wire [2:0] higher_place = elder[2:0] - turn;

                always @(posedge clk) begin
                    if (!reset_n) begin
                        higher_older <= 1'b0;
                    end else if (relaxed_new[younger] & relaxed_new[elder]) begin
                        higher_older <= higher_place < lower_place;
                    end else if (relaxed_new[younger] | relaxed_new[elder]) begin
                        higher_older <= relaxed_new[younger];
                    end
                end

                assign older[8*younger + elder] = higher_older;
                assign older[8*elder + younger] = !higher_older;
            end
        end
    endgenerate

    genvar rank_slice;
    generate
        for (rank_slice = 0; rank_slice < 8; rank_slice = rank_slice + 1) begin : gen_rank
            assign slice_rank[4*rank_slice +: 4] = {4{relaxed_free[rank_slice]}}
                                                 & rank_of(relaxed_free & older[8*rank_slice +: 8]);
        end
    endgenerate

    // Relaxed packets, each to the open link of its rank
    wire [7:0] relaxed_grant_0 = relaxed_0 & ranked(slice_rank, rank_0);
    wire [7:0] relaxed_grant_1 = relaxed_1 & ranked(slice_rank, rank_1);
    wire [7:0] relaxed_grant_2 = relaxed_2 & ranked(slice_rank, rank_2);
    wire [7:0] relaxed_grant_3 = relaxed_3 & ranked(slice_rank, rank_3);

    // Single-link packets, by round robin on each free link that is not open
    wire [7:0] single_grant_0 = round_robin(single_0, priority_mask[0]) & {8{link_free[0] & !open[0]}};
    wire [7:0] single_grant_1 = round_robin(single_1, priority_mask[1]) & {8{link_free[1] & !open[1]}};
    wire [7:0] single_grant_2 = round_robin(single_2, priority_mask[2]) & {8{link_free[2] & !open[2]}};
    wire [7:0] single_grant_3 = round_robin(single_3, priority_mask[3]) & {8{link_free[3] & !open[3]}};

    // Grants
    wire [7:0] accept_0 = single_grant_0 | relaxed_grant_0;
    wire [7:0] accept_1 = single_grant_1 | relaxed_grant_1;
    wire [7:0] accept_2 = single_grant_2 | relaxed_grant_2;
    wire [7:0] accept_3 = single_grant_3 | relaxed_grant_3;

    wire [3:0] taken = {|accept_3, |accept_2, |accept_1, |accept_0};
    wire [3:0] taken_two = {|(accept_3 & head_two), |(accept_2 & head_two), |(accept_1 & head_two), |(accept_0 & head_two)};

    assign pop = accept_0 | accept_1 | accept_2 | accept_3;

    // Grants to the staging FIFOs and the queues, registered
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
        end else begin
            grant_valid <= pop;
        end
    end

    // Round-robin pointers move past the single-link packet a link served
    always @(posedge clk) begin
        if (!reset_n) begin
            priority_mask[0] <= 8'hFF;
            priority_mask[1] <= 8'hFF;
            priority_mask[2] <= 8'hFF;
            priority_mask[3] <= 8'hFF;
        end else begin
            if (|single_grant_0) begin
                priority_mask[0] <= ~((single_grant_0 << 1) - 8'd1);
            end
            if (|single_grant_1) begin
                priority_mask[1] <= ~((single_grant_1 << 1) - 8'd1);
            end
            if (|single_grant_2) begin
                priority_mask[2] <= ~((single_grant_2 << 1) - 8'd1);
            end
            if (|single_grant_3) begin
                priority_mask[3] <= ~((single_grant_3 << 1) - 8'd1);
            end
        end
    end

    // Start link and start slice, one step a cycle
    always @(posedge clk) begin
        if (!reset_n) begin
            turn <= 3'd0;
        end else begin
            turn <= turn + 3'd1;
        end
    end

    // Waiting relaxed packets
    wire [7:0] waited_out;

    genvar wait_slice;
    generate
        for (wait_slice = 0; wait_slice < 8; wait_slice = wait_slice + 1) begin : gen_wait
            reg [3:0] wait_count;

            always @(posedge clk) begin
                if (!reset_n | !relaxed_free[wait_slice] | pop[wait_slice]) begin
                    wait_count <= 4'd0;
                end else if (wait_count != 4'd15) begin
                    wait_count <= wait_count + 4'd1;
                end
            end

            assign waited_out[wait_slice] = wait_count == 4'd15;
        end
    endgenerate

    always @(posedge clk) begin
        starving <= reset_n & |waited_out;
    end

    // Link credits, and the cycles until a granted packet's last flit has left the link output register
    genvar link;

    generate
        for (link = 0; link < 4; link = link + 1) begin : gen_link
            reg [5:0] credit;
            reg       free;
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

            // Free in the next cycle: not sending a second flit, and two credits left after this
            // cycle's grant. It is registered to keep the credit compare off the allocation path,
            // and both compares are made before the grant is known.
            wire [5:0] credit_kept = credit + {5'd0, credit_return[link]};

            always @(posedge clk) begin
                if (!reset_n | !up | taken_two[link]) begin
                    free <= 1'b0;
                end else if (taken[link]) begin
                    free <= credit_kept > 6'd2;
                end else begin
                    free <= credit_kept > 6'd1;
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

            assign link_free[link] = free;
            assign link_credit[6*link +: 6] = credit;
            assign in_transfer[link] = transfer_count != 3'd0;
        end
    endgenerate

endmodule
