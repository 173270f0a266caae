// APB3 slave in the pclk domain. Each access is passed to the register file by a four-phase
// request and acknowledge handshake, with address, direction and write data held while the
// request is high. An access while the core is down ends at once with pslverr, and so does a
// request that is still waiting when the core goes down.
module frg_top_apb_bridge (
    input  wire        pclk,
    input  wire        reset_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output reg         apb_pslverr,
    input  wire        core_up,
    output reg         request,
    output reg  [11:0] request_address,
    output reg         request_write,
    output reg  [31:0] request_data,
    input  wire        acknowledge,
    input  wire [31:0] read_data
);

    wire core_up_sync;
    wire acknowledge_sync;

    frg_sync u_core_up_sync (
        .clk      (pclk),
        .data_in  (core_up),
        .data_out (core_up_sync)
    );

    frg_sync u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // After a reset we wait for the acknowledge to fall, in case the core side is still in the
    // middle of an old handshake
    reg  releasing;
    reg  ready;
    wire start = apb_psel & apb_penable & !ready & !request & !releasing;

    always @(posedge pclk) begin
        if (!reset_n) begin
            request <= 1'b0;
            releasing <= 1'b1;
            ready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            ready <= 1'b0;
            if (start & !core_up_sync) begin
                ready <= 1'b1;
                apb_pslverr <= 1'b1;
            end
            if (start & core_up_sync) begin
                request <= 1'b1;
            end
            if (request & acknowledge_sync) begin
                request <= 1'b0;
                releasing <= 1'b1;
                ready <= 1'b1;
                apb_pslverr <= 1'b0;
            end
            if (request & !acknowledge_sync & !core_up_sync) begin
                request <= 1'b0;
                releasing <= 1'b1;
                ready <= 1'b1;
                apb_pslverr <= 1'b1;
            end
            if (releasing & !acknowledge_sync) begin
                releasing <= 1'b0;
            end
        end
    end

    // Held for the core side while the request is high
    always @(posedge pclk) begin
        if (start) begin
            request_address <= apb_paddr;
            request_write <= apb_pwrite;
            request_data <= apb_pwdata;
        end
    end

    // The read data is stable while the synchronized acknowledge is high
    always @(posedge pclk) begin
        if (request & acknowledge_sync) begin
            apb_prdata <= read_data;
        end else if (start) begin
            apb_prdata <= 32'd0;
        end
    end

    // pready drops as soon as presetn does, not at the next pclk edge
    assign apb_pready = ready & reset_n;

endmodule
