// ----------------------------------------------------------------------------
// revision_tie.v    Tie cell of one metal-set revision bit
// ----------------------------------------------------------------------------

module revision_tie #(
    parameter VALUE = 0
) (
    output level
);

    // The bit is a kit tie cell, never a constant, so that synthesis keeps it
    // and a change of metal and vias alone can move the bit to the other tie.
    generate
        if (VALUE) begin : g_high
            TIEHIx1_ASAP7_75t_R u_tie (
                .H (level)
            );
        end else begin : g_low
            TIELOx1_ASAP7_75t_R u_tie (
                .L (level)
            );
        end
    endgenerate

endmodule
