module pac_cordic (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               load_vector,
  input  logic signed [15:0] vector_x,
  input  logic signed [15:0] vector_y,
  input  logic               load_angle,
  input  logic signed [15:0] angle,

  // two micro-rotations a cycle, 2*step and 2*step+1
  input  logic               iterate,
  input  logic               rotate,
  input  logic [2:0]         step,

  output logic signed [15:0] z,
  output logic signed [15:0] x_next,
  output logic signed [15:0] y_next,
  output logic signed [15:0] z_next
);

  logic signed [15:0] x;
  logic signed [15:0] y;
  logic               vector_clock;
  logic               angle_clock;
  logic               flip;
  logic signed [15:0] x_start;
  logic signed [15:0] y_start;
  logic signed [15:0] z_start;
  logic [3:0]         shift_even;
  logic [3:0]         shift_odd;
  logic               turn_even;
  logic               turn_odd;
  logic signed [15:0] x_increment;
  logic signed [15:0] y_increment;
  logic signed [15:0] x_middle;
  logic signed [15:0] y_middle;
  logic signed [15:0] z_middle;

  // arctangent of 2^-index in binary angle units
  function automatic logic signed [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 16'sd8192;
      4'd1:    arctangent = 16'sd4836;
      4'd2:    arctangent = 16'sd2555;
      4'd3:    arctangent = 16'sd1297;
      4'd4:    arctangent = 16'sd651;
      4'd5:    arctangent = 16'sd326;
      4'd6:    arctangent = 16'sd163;
      4'd7:    arctangent = 16'sd81;
      4'd8:    arctangent = 16'sd41;
      4'd9:    arctangent = 16'sd20;
      4'd10:   arctangent = 16'sd10;
      4'd11:   arctangent = 16'sd5;
      4'd12:   arctangent = 16'sd3;
      default: arctangent = 16'sd1;
    endcase
  endfunction

  always_comb begin
    // fold by half a turn on the first step, the ones' complement is close enough
    flip    = (step == 3'd0) & (rotate ? (z[15] ^ z[14]) : x[15]);
    x_start = x ^ {16{flip}};
    y_start = y ^ {16{flip}};
    z_start = {z[15] ^ flip, z[14:0]};

    shift_even = {step, 1'b0};
    shift_odd  = {step, 1'b1};

    // one adder each, the subtraction by inversion and carry in
    turn_even = rotate ? !z_start[15] : y_start[15];
    x_increment = y_start >>> shift_even;
    y_increment = x_start >>> shift_even;
    x_middle  = x_start + (x_increment ^ {16{turn_even}}) + {15'd0, turn_even};
    y_middle  = y_start + (y_increment ^ {16{!turn_even}}) + {15'd0, !turn_even};
    z_middle  = z_start + (arctangent(shift_even) ^ {16{turn_even}}) + {15'd0, turn_even};

    turn_odd  = rotate ? !z_middle[15] : y_middle[15];
    x_increment = y_middle >>> shift_odd;
    y_increment = x_middle >>> shift_odd;
    x_next    = x_middle + (x_increment ^ {16{turn_odd}}) + {15'd0, turn_odd};
    y_next    = y_middle + (y_increment ^ {16{!turn_odd}}) + {15'd0, !turn_odd};
    z_next    = z_middle + (arctangent(shift_odd) ^ {16{turn_odd}}) + {15'd0, turn_odd};
  end

  pac_clock_gate u_vector_gate (
    .clk_in     (clk),
    .enable     (load_vector | iterate),
    .test_enable(scan_en),
    .clk_out    (vector_clock)
  );

  pac_clock_gate u_angle_gate (
    .clk_in     (clk),
    .enable     (load_angle | iterate),
    .test_enable(scan_en),
    .clk_out    (angle_clock)
  );

  always_ff @(posedge vector_clock) begin
    if (load_vector) begin
      x <= vector_x;
      y <= vector_y;
    end else begin
      x <= x_next;
      y <= y_next;
    end
  end

  always_ff @(posedge angle_clock) begin
    if (load_angle) begin
      z <= angle;
    end else begin
      z <= z_next;
    end
  end

endmodule
