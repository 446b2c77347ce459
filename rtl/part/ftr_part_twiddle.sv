// Twiddle table: cos and sin of 2*pi*k/64 in Q15, rounded and clipped to 32767
module ftr_part_twiddle (
  input  logic [4:0]        index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  always_comb begin
    case (index)
      5'd0: begin
        cosine = 16'sd32767;
        sine   = 16'sd0;
      end
      5'd1: begin
        cosine = 16'sd32610;
        sine   = 16'sd3212;
      end
      5'd2: begin
        cosine = 16'sd32138;
        sine   = 16'sd6393;
      end
      5'd3: begin
        cosine = 16'sd31357;
        sine   = 16'sd9512;
      end
      5'd4: begin
        cosine = 16'sd30274;
        sine   = 16'sd12540;
      end
      5'd5: begin
        cosine = 16'sd28899;
        sine   = 16'sd15447;
      end
      5'd6: begin
        cosine = 16'sd27246;
        sine   = 16'sd18205;
      end
      5'd7: begin
        cosine = 16'sd25330;
        sine   = 16'sd20788;
      end
      5'd8: begin
        cosine = 16'sd23170;
        sine   = 16'sd23170;
      end
      5'd9: begin
        cosine = 16'sd20788;
        sine   = 16'sd25330;
      end
      5'd10: begin
        cosine = 16'sd18205;
        sine   = 16'sd27246;
      end
      5'd11: begin
        cosine = 16'sd15447;
        sine   = 16'sd28899;
      end
      5'd12: begin
        cosine = 16'sd12540;
        sine   = 16'sd30274;
      end
      5'd13: begin
        cosine = 16'sd9512;
        sine   = 16'sd31357;
      end
      5'd14: begin
        cosine = 16'sd6393;
        sine   = 16'sd32138;
      end
      5'd15: begin
        cosine = 16'sd3212;
        sine   = 16'sd32610;
      end
      5'd16: begin
        cosine = 16'sd0;
        sine   = 16'sd32767;
      end
      5'd17: begin
        cosine = -16'sd3212;
        sine   = 16'sd32610;
      end
      5'd18: begin
        cosine = -16'sd6393;
        sine   = 16'sd32138;
      end
      5'd19: begin
        cosine = -16'sd9512;
        sine   = 16'sd31357;
      end
      5'd20: begin
        cosine = -16'sd12540;
        sine   = 16'sd30274;
      end
      5'd21: begin
        cosine = -16'sd15447;
        sine   = 16'sd28899;
      end
      5'd22: begin
        cosine = -16'sd18205;
        sine   = 16'sd27246;
      end
      5'd23: begin
        cosine = -16'sd20788;
        sine   = 16'sd25330;
      end
      5'd24: begin
        cosine = -16'sd23170;
        sine   = 16'sd23170;
      end
      5'd25: begin
        cosine = -16'sd25330;
        sine   = 16'sd20788;
      end
      5'd26: begin
        cosine = -16'sd27246;
        sine   = 16'sd18205;
      end
      5'd27: begin
        cosine = -16'sd28899;
        sine   = 16'sd15447;
      end
      5'd28: begin
        cosine = -16'sd30274;
        sine   = 16'sd12540;
      end
      5'd29: begin
        cosine = -16'sd31357;
        sine   = 16'sd9512;
      end
      5'd30: begin
        cosine = -16'sd32138;
        sine   = 16'sd6393;
      end
      5'd31: begin
        cosine = -16'sd32610;
        sine   = 16'sd3212;
      end
      default: begin
        cosine = 16'sd0;
        sine   = 16'sd0;
      end
    endcase
  end

endmodule
