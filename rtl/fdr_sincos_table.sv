// Pilot sine and cosine table
module fdr_sincos_table (
  input  logic [7:0]  index,
  output logic [11:0] sin_value,
  output logic [11:0] cos_value
);

  logic [7:0] cos_index;
  logic [5:0] sin_entry;
  logic [5:0] cos_entry;
  logic [10:0] sin_magnitude;
  logic [10:0] cos_magnitude;

  // Quarter-wave sine at the centre of each of 256 phase bins
  // The entries are QUARTER_TABLE of the correlator model. Sampling at the bin centres makes
  // the quarters mirror images, so no entry is needed for 0 or 90 degrees.
  function automatic logic [10:0] quarter(input logic [5:0] entry);
    case (entry)
      6'd0: return 11'd25;
      6'd1: return 11'd75;
      6'd2: return 11'd126;
      6'd3: return 11'd176;
      6'd4: return 11'd226;
      6'd5: return 11'd275;
      6'd6: return 11'd325;
      6'd7: return 11'd375;
      6'd8: return 11'd424;
      6'd9: return 11'd473;
      6'd10: return 11'd522;
      6'd11: return 11'd570;
      6'd12: return 11'd618;
      6'd13: return 11'd666;
      6'd14: return 11'd713;
      6'd15: return 11'd760;
      6'd16: return 11'd807;
      6'd17: return 11'd852;
      6'd18: return 11'd898;
      6'd19: return 11'd943;
      6'd20: return 11'd987;
      6'd21: return 11'd1031;
      6'd22: return 11'd1074;
      6'd23: return 11'd1116;
      6'd24: return 11'd1158;
      6'd25: return 11'd1199;
      6'd26: return 11'd1239;
      6'd27: return 11'd1279;
      6'd28: return 11'd1318;
      6'd29: return 11'd1356;
      6'd30: return 11'd1393;
      6'd31: return 11'd1430;
      6'd32: return 11'd1465;
      6'd33: return 11'd1500;
      6'd34: return 11'd1533;
      6'd35: return 11'd1566;
      6'd36: return 11'd1598;
      6'd37: return 11'd1629;
      6'd38: return 11'd1659;
      6'd39: return 11'd1688;
      6'd40: return 11'd1716;
      6'd41: return 11'd1743;
      6'd42: return 11'd1769;
      6'd43: return 11'd1793;
      6'd44: return 11'd1817;
      6'd45: return 11'd1840;
      6'd46: return 11'd1861;
      6'd47: return 11'd1881;
      6'd48: return 11'd1901;
      6'd49: return 11'd1919;
      6'd50: return 11'd1936;
      6'd51: return 11'd1951;
      6'd52: return 11'd1966;
      6'd53: return 11'd1979;
      6'd54: return 11'd1992;
      6'd55: return 11'd2003;
      6'd56: return 11'd2012;
      6'd57: return 11'd2021;
      6'd58: return 11'd2028;
      6'd59: return 11'd2035;
      6'd60: return 11'd2039;
      6'd61: return 11'd2043;
      6'd62: return 11'd2046;
      6'd63: return 11'd2047;
      default: return 11'd0;
    endcase
  endfunction

  // Fold the index into the first quarter
  assign cos_index = index + 8'd64;
  assign sin_entry = index[6] ? ~index[5:0] : index[5:0];
  assign cos_entry = cos_index[6] ? ~cos_index[5:0] : cos_index[5:0];
  assign sin_magnitude = quarter(sin_entry);
  assign cos_magnitude = quarter(cos_entry);

  // Restore the sign of the second half turn
  assign sin_value = index[7] ? 12'd0 - {1'b0, sin_magnitude} : {1'b0, sin_magnitude};
  assign cos_value = cos_index[7] ? 12'd0 - {1'b0, cos_magnitude} : {1'b0, cos_magnitude};

endmodule
