module pac_tone_table (
  input  logic [3:0]        index,
  output logic signed [7:0] cosine,
  output logic signed [7:0] sine
);

  // round(127 cos), round(127 sin) at k/16 of a turn
  always_comb begin
    case (index)
      4'd0:    begin cosine =  8'sd127; sine =  8'sd0;   end
      4'd1:    begin cosine =  8'sd117; sine =  8'sd49;  end
      4'd2:    begin cosine =  8'sd90;  sine =  8'sd90;  end
      4'd3:    begin cosine =  8'sd49;  sine =  8'sd117; end
      4'd4:    begin cosine =  8'sd0;   sine =  8'sd127; end
      4'd5:    begin cosine = -8'sd49;  sine =  8'sd117; end
      4'd6:    begin cosine = -8'sd90;  sine =  8'sd90;  end
      4'd7:    begin cosine = -8'sd117; sine =  8'sd49;  end
      4'd8:    begin cosine = -8'sd127; sine =  8'sd0;   end
      4'd9:    begin cosine = -8'sd117; sine = -8'sd49;  end
      4'd10:   begin cosine = -8'sd90;  sine = -8'sd90;  end
      4'd11:   begin cosine = -8'sd49;  sine = -8'sd117; end
      4'd12:   begin cosine =  8'sd0;   sine = -8'sd127; end
      4'd13:   begin cosine =  8'sd49;  sine = -8'sd117; end
      4'd14:   begin cosine =  8'sd90;  sine = -8'sd90;  end
      default: begin cosine =  8'sd117; sine = -8'sd49;  end
    endcase
  end

endmodule
