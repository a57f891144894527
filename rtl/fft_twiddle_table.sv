// ------------------------------------------------------------------
// fft_twiddle_table.sv: first-octant cosine and sine in Q2.14
// ------------------------------------------------------------------
module fft_twiddle_table (
  input  logic [5:0]  table_index,
  output logic [14:0] cos_magnitude,
  output logic [14:0] sin_magnitude
);

  logic [29:0] magnitudes;

  // round(16384 cos(2 pi r / 256)) and round(16384 sin(2 pi r / 256)), r = 0 to 32
  always_comb begin
    case (table_index)
      6'd0:  magnitudes = {15'd16384, 15'd0};
      6'd1:  magnitudes = {15'd16379, 15'd402};
      6'd2:  magnitudes = {15'd16364, 15'd804};
      6'd3:  magnitudes = {15'd16340, 15'd1205};
      6'd4:  magnitudes = {15'd16305, 15'd1606};
      6'd5:  magnitudes = {15'd16261, 15'd2006};
      6'd6:  magnitudes = {15'd16207, 15'd2404};
      6'd7:  magnitudes = {15'd16143, 15'd2801};
      6'd8:  magnitudes = {15'd16069, 15'd3196};
      6'd9:  magnitudes = {15'd15986, 15'd3590};
      6'd10: magnitudes = {15'd15893, 15'd3981};
      6'd11: magnitudes = {15'd15791, 15'd4370};
      6'd12: magnitudes = {15'd15679, 15'd4756};
      6'd13: magnitudes = {15'd15557, 15'd5139};
      6'd14: magnitudes = {15'd15426, 15'd5520};
      6'd15: magnitudes = {15'd15286, 15'd5897};
      6'd16: magnitudes = {15'd15137, 15'd6270};
      6'd17: magnitudes = {15'd14978, 15'd6639};
      6'd18: magnitudes = {15'd14811, 15'd7005};
      6'd19: magnitudes = {15'd14635, 15'd7366};
      6'd20: magnitudes = {15'd14449, 15'd7723};
      6'd21: magnitudes = {15'd14256, 15'd8076};
      6'd22: magnitudes = {15'd14053, 15'd8423};
      6'd23: magnitudes = {15'd13842, 15'd8765};
      6'd24: magnitudes = {15'd13623, 15'd9102};
      6'd25: magnitudes = {15'd13395, 15'd9434};
      6'd26: magnitudes = {15'd13160, 15'd9760};
      6'd27: magnitudes = {15'd12916, 15'd10080};
      6'd28: magnitudes = {15'd12665, 15'd10394};
      6'd29: magnitudes = {15'd12406, 15'd10702};
      6'd30: magnitudes = {15'd12140, 15'd11003};
      6'd31: magnitudes = {15'd11866, 15'd11297};
      6'd32: magnitudes = {15'd11585, 15'd11585};
      default: magnitudes = '0;
    endcase
  end

  assign cos_magnitude = magnitudes[29:15];
  assign sin_magnitude = magnitudes[14:0];

endmodule
