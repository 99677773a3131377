// Revision tie cell

module revision_tie #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    // Take the bit from a kit tie cell, which a change of metal and vias can swap
    // for the cell of the other polarity placed beside it
    generate
        if (VALUE) begin : tie
            TIEHIx1_ASAP7_75t_L u_cell (.H(value));
        end else begin : tie
            TIELOx1_ASAP7_75t_L u_cell (.L(value));
        end
    endgenerate

endmodule
