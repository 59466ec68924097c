module mkr_trace_cordic (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [119:0] point_re,
  input  logic [119:0] point_im,
  output logic [4:0]   phase_write,
  output logic [11:0]  phase,
  output logic         busy
);

  localparam int STEPS = 14;

  function automatic logic [15:0] atan(input int i);
    case (i)
      0: atan = 16'd8192;
      1: atan = 16'd4836;
      2: atan = 16'd2555;
      3: atan = 16'd1297;
      4: atan = 16'd651;
      5: atan = 16'd326;
      6: atan = 16'd163;
      7: atan = 16'd81;
      8: atan = 16'd41;
      9: atan = 16'd20;
      10: atan = 16'd10;
      11: atan = 16'd5;
      12: atan = 16'd3;
      13: atan = 16'd1;
      default: atan = 16'd0;
    endcase
  endfunction

  logic [50:0]        rotated [5];
  logic [50:0]        queue [5];
  logic [STEPS:0]     step;
  logic [5:0]         point;
  logic               store;
  logic               load;
  logic signed [26:0] x_base;
  logic signed [26:0] y_base;
  logic [15:0]        z_base;
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic [15:0]        z;
  logic signed [26:0] x_shifted;
  logic signed [26:0] y_shifted;
  logic [15:0]        angle;
  logic [15:0]        rounded;

  // the start fills the queue and enters the store step with no point
  assign store = step[STEPS];
  assign load = store && !point[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      point <= 6'd0;
    end else if (start) begin
      step <= (STEPS+1)'(1) << STEPS;
      point <= 6'b000001;
    end else if (store) begin
      step <= point[5] ? '0 : (STEPS+1)'(1);
      point <= point << 1;
    end else begin
      step <= step << 1;
    end
  end

  // pre-rotation into the right half plane on the way into the queue
  for (genvar p = 0; p < 5; p++) begin : g_rotate
    logic signed [24:0] re;
    logic signed [24:0] im;

    assign re = 25'($signed(point_re[24*p +: 24]));
    assign im = 25'($signed(point_im[24*p +: 24]));
    assign rotated[p] = re < 0 ? {1'b1, -re, -im} : {1'b0, re, im};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 5; i++) begin
        queue[i] <= rotated[i];
      end
    end else if (load) begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  // one-hot step, so that the shifters are and-or selects
  // with no select set (store step, idle) the adders pass the loaded point or hold x, y and z
  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    angle = '0;
    for (int i = 0; i < STEPS; i++) begin
      x_shifted |= {27{step[i]}} & $signed(x >>> i);
      y_shifted |= {27{step[i]}} & $signed(y >>> i);
      angle |= {16{step[i]}} & atan(i);
    end
  end

  assign x_base = load ? 27'($signed(queue[0][49:25])) : x;
  assign y_base = load ? 27'($signed(queue[0][24:0])) : y;
  assign z_base = load ? {queue[0][50], 15'd0} : z;

  always_ff @(posedge clk) begin
    if (y >= 0) begin
      x <= x_base + y_shifted;
      y <= y_base - x_shifted;
      z <= z_base + angle;
    end else begin
      x <= x_base - y_shifted;
      y <= y_base + x_shifted;
      z <= z_base - angle;
    end
  end

  assign rounded = z + 16'd8;
  assign phase = rounded[15:4];
  assign phase_write = store ? point[5:1] : 5'd0;
  assign busy = step != '0;

endmodule
