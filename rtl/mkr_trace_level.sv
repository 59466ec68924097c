module mkr_trace_level (
  input  logic        clk,
  input  logic [23:0] re,
  input  logic [23:0] im,
  output logic [13:0] level
);

  function automatic logic [7:0] log_table(input logic [5:0] mantissa);
    case (mantissa)
      6'd0: log_table = 8'd0;
      6'd1: log_table = 8'd6;
      6'd2: log_table = 8'd11;
      6'd3: log_table = 8'd17;
      6'd4: log_table = 8'd22;
      6'd5: log_table = 8'd28;
      6'd6: log_table = 8'd33;
      6'd7: log_table = 8'd38;
      6'd8: log_table = 8'd44;
      6'd9: log_table = 8'd49;
      6'd10: log_table = 8'd54;
      6'd11: log_table = 8'd59;
      6'd12: log_table = 8'd63;
      6'd13: log_table = 8'd68;
      6'd14: log_table = 8'd73;
      6'd15: log_table = 8'd78;
      6'd16: log_table = 8'd82;
      6'd17: log_table = 8'd87;
      6'd18: log_table = 8'd92;
      6'd19: log_table = 8'd96;
      6'd20: log_table = 8'd100;
      6'd21: log_table = 8'd105;
      6'd22: log_table = 8'd109;
      6'd23: log_table = 8'd113;
      6'd24: log_table = 8'd118;
      6'd25: log_table = 8'd122;
      6'd26: log_table = 8'd126;
      6'd27: log_table = 8'd130;
      6'd28: log_table = 8'd134;
      6'd29: log_table = 8'd138;
      6'd30: log_table = 8'd142;
      6'd31: log_table = 8'd146;
      6'd32: log_table = 8'd150;
      6'd33: log_table = 8'd154;
      6'd34: log_table = 8'd157;
      6'd35: log_table = 8'd161;
      6'd36: log_table = 8'd165;
      6'd37: log_table = 8'd169;
      6'd38: log_table = 8'd172;
      6'd39: log_table = 8'd176;
      6'd40: log_table = 8'd179;
      6'd41: log_table = 8'd183;
      6'd42: log_table = 8'd186;
      6'd43: log_table = 8'd190;
      6'd44: log_table = 8'd193;
      6'd45: log_table = 8'd197;
      6'd46: log_table = 8'd200;
      6'd47: log_table = 8'd203;
      6'd48: log_table = 8'd207;
      6'd49: log_table = 8'd210;
      6'd50: log_table = 8'd213;
      6'd51: log_table = 8'd216;
      6'd52: log_table = 8'd220;
      6'd53: log_table = 8'd223;
      6'd54: log_table = 8'd226;
      6'd55: log_table = 8'd229;
      6'd56: log_table = 8'd232;
      6'd57: log_table = 8'd235;
      6'd58: log_table = 8'd238;
      6'd59: log_table = 8'd241;
      6'd60: log_table = 8'd244;
      6'd61: log_table = 8'd247;
      6'd62: log_table = 8'd250;
      6'd63: log_table = 8'd253;
    endcase
  endfunction

  logic [23:0] component [2];
  logic [46:0] square [2];
  logic [47:0] power;
  logic [53:0] power_padded;
  logic [2:0]  byte_index;
  logic [2:0]  window_byte;
  logic [13:0] window;
  logic [2:0]  bit_index;
  logic [5:0]  exponent;
  logic [5:0]  mantissa;
  logic [13:0] log_level;
  logic [15:0] log_times3;
  logic [17:0] log_times11;
  logic [25:0] scaled;

  assign component[0] = re;
  assign component[1] = im;

  // squares from byte products, so that every product fits a cycle
  for (genvar c = 0; c < 2; c++) begin : g_square
    logic signed [7:0]  upper;
    logic signed [8:0]  middle;
    logic signed [8:0]  lower;
    logic [14:0]        upper_upper;
    logic [15:0]        middle_middle;
    logic [15:0]        lower_lower;
    logic signed [15:0] upper_middle;
    logic signed [15:0] upper_lower;
    logic [15:0]        middle_lower;

    assign upper = component[c][23:16];
    assign middle = {1'b0, component[c][15:8]};
    assign lower = {1'b0, component[c][7:0]};

    always_ff @(posedge clk) begin
      upper_upper <= 15'(upper * upper);
      middle_middle <= 16'(middle * middle);
      lower_lower <= 16'(lower * lower);
      upper_middle <= 16'(upper * middle);
      upper_lower <= 16'(upper * lower);
      middle_lower <= 16'(middle * lower);
    end

    always_ff @(posedge clk) begin
      square[c] <= {upper_upper, middle_middle, lower_lower}
                 + {{6{upper_middle[15]}}, upper_middle, middle_lower, 9'd0}
                 + {{14{upper_lower[15]}}, upper_lower, 17'd0};
    end
  end

  always_ff @(posedge clk) begin
    power <= {1'b0, square[0]} + {1'b0, square[1]};
  end

  // leading one, byte first
  assign power_padded = {power, 6'd0};

  always_comb begin
    byte_index = 3'd0;
    for (int b = 1; b < 6; b++) begin
      if (power[8*b +: 8] != 8'd0) begin
        byte_index = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_byte <= byte_index;
    window <= power_padded[8*byte_index +: 14];
  end

  // leading one within the byte, and the six bits below it
  always_comb begin
    bit_index = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (window[6 + i]) begin
        bit_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent <= {window_byte, bit_index};
    mantissa <= window[4'(bit_index) +: 6];
  end

  always_ff @(posedge clk) begin
    log_level <= {exponent, log_table(mantissa)};
  end

  // times 3083 as 3072 plus 11, with the rounding constant
  always_ff @(posedge clk) begin
    log_times3 <= 16'(log_level * 3);
    log_times11 <= 18'(log_level * 11) + 18'd2048;
  end

  assign scaled = {log_times3, 10'd0} + 26'(log_times11);

  always_ff @(posedge clk) begin
    level <= scaled[25:12];
  end

endmodule
