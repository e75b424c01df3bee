// ----------------------------------------------------------------------------
// staging_fifo.v    Input beat FIFO over four staging macros
// ----------------------------------------------------------------------------

module staging_fifo (
    input          clk,
    input          rst,
    input          write,
    input  [255:0] write_data,
    input          read,
    output [255:0] read_data,
    output [8:0]   count
);

    reg [7:0] write_pointer;
    reg [7:0] read_pointer;
    reg [8:0] fill;

    // Pointers and fill. The fill is a register of its own, so that readers
    // of the count meet a register and not a difference.
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            fill          <= 9'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 8'd1;
                fill          <= fill + 9'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 8'd1;
                fill         <= fill - 9'd1;
            end
        end
    end

    assign count = fill;

    // The macros are single port, so a write and a read never share a cycle.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(write && read)) else $error("staging_fifo: write and read in one cycle");
            assert (!(write && count == 9'd256)) else $error("staging_fifo: write when full");
            assert (!(read && count == 9'd0)) else $error("staging_fifo: read when empty");
        end
    end

    wire [7:0] address = write ? write_pointer : read_pointer;

    // One macro per record slot
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            sram_256x64 u_sram (
                .clk   (clk),
                .ce    (write | read),
                .we    (write),
                .addr  (address),
                .wdata (write_data[64*slot +: 64]),
                .rdata (read_data[64*slot +: 64])
            );
        end
    endgenerate

endmodule
