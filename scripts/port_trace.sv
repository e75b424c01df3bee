// ----------------------------------------------------------------------------
// port_trace.sv    Every port transfer, cycle by cycle
// ----------------------------------------------------------------------------

// Bound into sarissa, so the bench and the RTL are unchanged. Each clock's
// rising edges are counted from time 0, the first being edge 1, and a line
// gives the edge of its clock at which the transfer takes place.

module port_trace (
    input         clk,
    input         rst_n,
    input         reg_clk,
    input         reg_rst_n,
    input         cin_valid,
    input [255:0] cin_data,
    input         cin_ready,
    input         tree_valid,
    input [63:0]  tree_data,
    input         tree_ready,
    input         chroma_valid,
    input [127:0] chroma_data,
    input         chroma_ready,
    input         reg_req,
    input         reg_write,
    input [15:0]  reg_addr,
    input [31:0]  reg_wdata,
    input         reg_ack,
    input [31:0]  reg_rdata
);

    longint clk_edges = 0;
    longint reg_edges = 0;
    bit     rst_level = 1'b1;
    bit     reg_rst_level = 1'b1;
    bit     ack_level = 1'b0;

    // ------------------------------------------------------------------------
    // clk ports
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        clk_edges = clk_edges + 1;
        if (rst_n != rst_level) begin
            $display("PORT clk %0d reset %0s", clk_edges, rst_n ? "high" : "low");
            rst_level = rst_n;
        end
        if (cin_valid && cin_ready) begin
            $display("PORT clk %0d west %h", clk_edges, cin_data);
        end
        if (tree_valid && tree_ready) begin
            $display("PORT clk %0d tree %h", clk_edges, tree_data);
        end
        if (chroma_valid && chroma_ready) begin
            $display("PORT clk %0d chroma %h", clk_edges, chroma_data);
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    // An access is traced at the edge that raises reg_ack, with the request
    // as it stood before that edge and the read data that the edge gives.
    // The host may drop the request and change the address as soon as it
    // sees the acknowledge, before the next edge.
    bit          held_req = 1'b0;
    bit          held_write = 1'b0;
    logic [15:0] held_addr = '0;
    logic [31:0] held_wdata = '0;

    always @(posedge reg_clk) begin
        reg_edges = reg_edges + 1;
        if (reg_rst_n != reg_rst_level) begin
            $display("PORT reg_clk %0d reset %0s", reg_edges, reg_rst_n ? "high" : "low");
            reg_rst_level = reg_rst_n;
        end
        if (reg_ack && !ack_level) begin
            $display("PORT reg_clk %0d reg req %0d write %0d addr %h wdata %h rdata %h",
                     reg_edges - 1, held_req, held_write, held_addr, held_wdata, reg_rdata);
        end
        ack_level = reg_ack;
        held_req = reg_req;
        held_write = reg_write;
        held_addr = reg_addr;
        held_wdata = reg_wdata;
    end

    // A trace without this line was cut short
    final begin
        $display("PORT end clk %0d reg_clk %0d", clk_edges, reg_edges);
    end

endmodule

bind sarissa port_trace u_port_trace (.*);
