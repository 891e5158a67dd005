// ----------------------------------------------------------------------------
// cell_models.sv  Behavioural models of the clock mux cells
// ----------------------------------------------------------------------------

module sg13g2_mux2_2 (input logic A0, input logic A1, input logic S, output logic X);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_and2_2 (input logic A, input logic B, output logic X);
    assign X = A & B;
endmodule

module sg13g2_or2_2 (input logic A, input logic B, output logic X);
    assign X = A | B;
endmodule
