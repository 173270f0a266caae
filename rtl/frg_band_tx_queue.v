// Descriptor queue of one slice beside the allocator, head at entry 0.
// It holds 8 descriptors, as many packets as the staging FIFO can hold, so it needs no flow control.
module frg_band_tx_queue (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       push,
    input  wire [4:0] push_entry,
    input  wire       pop,
    output wire       head_valid,
    output wire [4:0] head_entry,
    output wire [3:0] queued_links
);

    reg  [7:0]  valid;
    wire [7:0]  shifted_valid = pop ? {1'b0, valid[7:1]} : valid;
    wire [7:0]  write = {8{push}} & ~shifted_valid & {shifted_valid[6:0], 1'b1};
    wire [39:0] stored;
    wire [31:0] links_in_use;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 8'd0;
        end else begin
            valid <= shifted_valid | write;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_entry
            reg  [4:0] descriptor;
            wire [4:0] above;

            if (entry == 7) begin : gen_top
                assign above = descriptor;
            end else begin : gen_below
                assign above = stored[5*entry+5 +: 5];
            end

            always @(posedge clk) begin
                if (write[entry]) begin
                    descriptor <= push_entry;
                end else if (pop) begin
                    descriptor <= above;
                end
            end

            assign stored[5*entry +: 5] = descriptor;
            assign links_in_use[4*entry +: 4] = descriptor[3:0] & {4{valid[entry]}};
        end
    endgenerate

    assign head_valid = valid[0];
    assign head_entry = stored[4:0];
    assign queued_links = links_in_use[3:0] | links_in_use[7:4] | links_in_use[11:8] | links_in_use[15:12]
                        | links_in_use[19:16] | links_in_use[23:20] | links_in_use[27:24] | links_in_use[31:28];

endmodule
