// Keys cubic kernel with a = -0.5, 8 fraction bits, 16 phases
//
// Each entry is floor(256 w + 1/2) for the taps i-1, i, i+1 and i+2, and the
// six phases whose row would sum to 255 or 257 have the difference added to
// the tap nearest the sample (phases 1, 3, 5, 11, 13 and 15).
module coefficient_table (
  input  wire [3:0]  phase,
  output wire [39:0] coefficients
);

  // Tap k (k = 0 for tap i-1) in [10k+9:10k], listed as {i+2, i+1, i, i-1}.
  // A mux chain in place of a case statement keeps synthesis from turning the
  // table into a ROM and merging the phase register into its read port, which
  // would put 29 registered coefficient bits in place of 4 phase bits.
  assign coefficients =
    (phase == 4'd0)  ? {  10'sd0,   10'sd0, 10'sd256,   10'sd0} :
    (phase == 4'd1)  ? {  10'sd0,  10'sd10, 10'sd253,  -10'sd7} :
    (phase == 4'd2)  ? { -10'sd2,  10'sd23, 10'sd247, -10'sd12} :
    (phase == 4'd3)  ? { -10'sd4,  10'sd39, 10'sd237, -10'sd16} :
    (phase == 4'd4)  ? { -10'sd6,  10'sd58, 10'sd222, -10'sd18} :
    (phase == 4'd5)  ? { -10'sd9,  10'sd78, 10'sd206, -10'sd19} :
    (phase == 4'd6)  ? {-10'sd11, 10'sd100, 10'sd186, -10'sd19} :
    (phase == 4'd7)  ? {-10'sd14, 10'sd122, 10'sd166, -10'sd18} :
    (phase == 4'd8)  ? {-10'sd16, 10'sd144, 10'sd144, -10'sd16} :
    (phase == 4'd9)  ? {-10'sd18, 10'sd166, 10'sd122, -10'sd14} :
    (phase == 4'd10) ? {-10'sd19, 10'sd186, 10'sd100, -10'sd11} :
    (phase == 4'd11) ? {-10'sd19, 10'sd206,  10'sd78,  -10'sd9} :
    (phase == 4'd12) ? {-10'sd18, 10'sd222,  10'sd58,  -10'sd6} :
    (phase == 4'd13) ? {-10'sd16, 10'sd237,  10'sd39,  -10'sd4} :
    (phase == 4'd14) ? {-10'sd12, 10'sd247,  10'sd23,  -10'sd2} :
                      { -10'sd7, 10'sd253,  10'sd10,   10'sd0};

endmodule
