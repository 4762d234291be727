module bnr_seed_rom (
  input  logic [5:0] index,
  output logic [7:0] seed
);

  always_comb begin
    case (index)
      6'd0:  seed = 8'd252;
      6'd1:  seed = 8'd244;
      6'd2:  seed = 8'd237;
      6'd3:  seed = 8'd229;
      6'd4:  seed = 8'd222;
      6'd5:  seed = 8'd215;
      6'd6:  seed = 8'd209;
      6'd7:  seed = 8'd202;
      6'd8:  seed = 8'd196;
      6'd9:  seed = 8'd190;
      6'd10: seed = 8'd184;
      6'd11: seed = 8'd178;
      6'd12: seed = 8'd172;
      6'd13: seed = 8'd167;
      6'd14: seed = 8'd161;
      6'd15: seed = 8'd156;
      6'd16: seed = 8'd151;
      6'd17: seed = 8'd146;
      6'd18: seed = 8'd141;
      6'd19: seed = 8'd136;
      6'd20: seed = 8'd132;
      6'd21: seed = 8'd127;
      6'd22: seed = 8'd123;
      6'd23: seed = 8'd118;
      6'd24: seed = 8'd114;
      6'd25: seed = 8'd110;
      6'd26: seed = 8'd106;
      6'd27: seed = 8'd102;
      6'd28: seed = 8'd98;
      6'd29: seed = 8'd94;
      6'd30: seed = 8'd91;
      6'd31: seed = 8'd87;
      6'd32: seed = 8'd84;
      6'd33: seed = 8'd80;
      6'd34: seed = 8'd77;
      6'd35: seed = 8'd73;
      6'd36: seed = 8'd70;
      6'd37: seed = 8'd67;
      6'd38: seed = 8'd64;
      6'd39: seed = 8'd61;
      6'd40: seed = 8'd58;
      6'd41: seed = 8'd55;
      6'd42: seed = 8'd52;
      6'd43: seed = 8'd49;
      6'd44: seed = 8'd46;
      6'd45: seed = 8'd43;
      6'd46: seed = 8'd41;
      6'd47: seed = 8'd38;
      6'd48: seed = 8'd35;
      6'd49: seed = 8'd33;
      6'd50: seed = 8'd30;
      6'd51: seed = 8'd28;
      6'd52: seed = 8'd25;
      6'd53: seed = 8'd23;
      6'd54: seed = 8'd21;
      6'd55: seed = 8'd18;
      6'd56: seed = 8'd16;
      6'd57: seed = 8'd14;
      6'd58: seed = 8'd11;
      6'd59: seed = 8'd9;
      6'd60: seed = 8'd7;
      6'd61: seed = 8'd5;
      6'd62: seed = 8'd3;
      6'd63: seed = 8'd1;
    endcase
  end

endmodule
