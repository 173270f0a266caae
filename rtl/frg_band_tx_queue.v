// Descriptor queue of one slice beside the allocator, head at entry 0. It holds 8 descriptors, as
// many packets as the staging FIFO can hold, so it needs no flow control. A granted descriptor
// leaves one cycle after its grant, on the registered grant, which keeps the pop off the
// allocation path, and the allocator sees the entry behind it as the head meanwhile.
module frg_band_tx_queue (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       push,
    input  wire [5:0] push_entry,
    input  wire       granted,
    output wire       head_two,
    output wire       kept_valid,
    output wire [5:0] kept_entry,
    output wire       popped_valid,
    output wire [5:0] popped_entry,
    output wire [3:0] queued_links
);

    reg  [7:0]  valid;
    wire [7:0]  shifted_valid = granted ? {1'b0, valid[7:1]} : valid;
    wire [7:0]  write = {8{push}} & ~shifted_valid & {shifted_valid[6:0], 1'b1};
    wire [7:0]  valid_next = shifted_valid | write;
    wire [47:0] stored;
    wire [47:0] stored_next;
    wire [31:0] links_in_use;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 8'd0;
        end else begin
            valid <= valid_next;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_entry
            reg  [5:0] descriptor;
            wire [5:0] above;

            if (entry == 7) begin : gen_top
                assign above = descriptor;
            end else begin : gen_below
                assign above = stored[6*entry+6 +: 6];
            end

            assign stored_next[6*entry +: 6] = write[entry] ? push_entry : (granted ? above : stored[6*entry +: 6]);

            always @(posedge clk) begin
                descriptor <= stored_next[6*entry +: 6];
            end

            assign stored[6*entry +: 6] = descriptor;
            assign links_in_use[4*entry +: 4] = descriptor[3:0] & {4{valid[entry]}};
        end
    endgenerate

    // The head as the allocator sees it, and the next cycle's head if this one stays or leaves
    assign head_two = granted ? stored[10] : stored[4];
    assign kept_valid = valid_next[0];
    assign kept_entry = stored_next[5:0];
    assign popped_valid = valid_next[1];
    assign popped_entry = stored_next[11:6];
    assign queued_links = links_in_use[3:0] | links_in_use[7:4] | links_in_use[11:8] | links_in_use[15:12]
                        | links_in_use[19:16] | links_in_use[23:20] | links_in_use[27:24] | links_in_use[31:28];

endmodule
