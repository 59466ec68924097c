module mkr_window #(
  parameter int FFT_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [31:0] smp_data,
  input  logic [15:0] smp_tag,
  output logic        w_valid,
  output logic        w_first,
  output logic        w_last,
  output logic [31:0] w_re,
  output logic [31:0] w_im,
  output logic [15:0] w_tag,
  input  logic        cfg_pending,
  input  logic [15:0] cfg_tag,
  input  logic        cfg_now,
  input  logic [1:0]  cfg_window,
  output logic        win_loaded,
  output logic [1:0]  win_active,
  output logic        win_in_use,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  output logic        window_busy
);

  localparam int LN = $clog2(FFT_POINTS);
  localparam int WA = LN - 1;
  localparam int WINDOWS = 512 / FFT_POINTS;
  localparam int SW = (WINDOWS > 1) ? $clog2(WINDOWS) : 1;
  localparam logic [SW-1:0] SLOT_LAST = SW'(WINDOWS - 1);

  // sample index within the frame
  logic [LN-1:0] sample_index;

  wire [LN-1:0] index_now = smp_first ? '0 : sample_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_index <= '0;
    end else if (smp_valid) begin
      sample_index <= index_now + 1'b1;
    end
  end

  // snapshot
  wire [15:0] tag_distance  = smp_tag - cfg_tag;
  wire        snapshot_due  = cfg_pending && !win_loaded;
  wire        load_at_first = snapshot_due && smp_valid && smp_first && !tag_distance[15];
  wire        load_at_once  = snapshot_due && cfg_now && !win_in_use && !smp_valid;
  wire [1:0]  frame_window  = load_at_first ? cfg_window : win_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_active <= '0;
      win_loaded <= 1'b0;
    end else if (load_at_first || load_at_once) begin
      win_active <= cfg_window;
      win_loaded <= 1'b1;
    end else if (!cfg_pending) begin
      win_loaded <= 1'b0;
    end
  end

  // table arbitration: frame read, fill after reset, then the table port
  localparam int CW = SW + 1;
  localparam int HW = $clog2(2 * WINDOWS);
  localparam logic [CW-1:0] FILL_LAST = CW'(2 * WINDOWS - 1);

  logic          table_en;
  logic          table_we;
  logic [7:0]    table_addr;
  logic [31:0]   table_wdata;
  logic [31:0]   table_rdata;
  logic [31:0]   table_word;
  logic          fill_on;
  logic [CW-1:0] fill_slot;
  logic [2:0]    fill_token;
  logic [CW-1:0] fill_slot_read;
  logic [CW-1:0] fill_slot_word;
  logic [CW-1:0] fill_slot_last;
  logic [1:0]    access_token;

  // word w + 2 is read while sample 2w + 1 is at the input, three cycles before it is needed
  wire [WA-1:0] fetch_word = index_now[LN-1:1] + WA'(2);
  wire [7:0]    frame_addr = (8'(frame_window) << WA) | 8'(fetch_word);
  wire [7:0]    fill_addr  = (8'(fill_slot[CW-1:1]) << WA) | 8'(fill_slot[0]);

  wire frame_issue  = smp_valid && index_now[0] && (index_now[LN-1:1] < WA'(FFT_POINTS / 2 - 2));
  wire fill_issue   = fill_on && !frame_issue;
  wire access_issue = tbl_req && !frame_issue && !fill_on && (fill_token == '0) && (access_token == '0) && !tbl_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_en     <= 1'b0;
      table_we     <= 1'b0;
      fill_on      <= 1'b1;
      fill_slot    <= '0;
      fill_token   <= '0;
      access_token <= '0;
      tbl_ack      <= 1'b0;
    end else begin
      table_en     <= frame_issue || fill_issue || access_issue;
      table_we     <= access_issue && tbl_write;
      fill_token   <= {fill_token[1:0], fill_issue};
      access_token <= {access_token[0], access_issue};
      tbl_ack      <= access_token[1];

      if (fill_issue) begin
        fill_slot <= fill_slot + 1'b1;
      end

      if (fill_issue && (fill_slot == FILL_LAST)) begin
        fill_on <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_issue) begin
      table_addr <= frame_addr;
    end else if (fill_issue) begin
      table_addr <= fill_addr;
    end else begin
      table_addr <= tbl_addr;
    end
    table_wdata    <= tbl_wdata;
    fill_slot_read <= fill_slot;
    fill_slot_word <= fill_slot_read;
    fill_slot_last <= fill_slot_word;
  end

  mkr_sram_sp #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_table (
    .clk   (clk),
    .en    (table_en),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    table_word <= table_rdata;
  end

  assign tbl_rdata = table_word;

  // words 0 and 1 of every window are held in flops, because their reads would be due before
  // the frame's first sample arrives
  logic [31:0] head_word [2 * WINDOWS];

  wire          tbl_head_write = access_issue && tbl_write && (tbl_addr[WA-1:1] == '0);
  wire [SW-1:0] tbl_window     = SW'(tbl_addr >> WA);

  always_ff @(posedge clk) begin
    if (fill_token[2]) begin
      head_word[HW'({fill_slot_last[CW-1:1] & SLOT_LAST, fill_slot_last[0]})] <= table_word;
    end
    if (tbl_head_write) begin
      head_word[HW'({tbl_window & SLOT_LAST, tbl_addr[0]})] <= tbl_wdata;
    end
  end

  // operand stage
  logic        x_valid;
  logic        x_first;
  logic        x_last;
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [17:0] x_re_triple;
  logic [17:0] x_im_triple;
  logic [15:0] coef;
  logic [15:0] odd_half;

  wire [17:0] re_wide  = 18'($signed(smp_data[31:16]));
  wire [17:0] im_wide  = 18'($signed(smp_data[15:0]));
  wire [31:0] head_now = head_word[HW'({frame_window[SW-1:0] & SLOT_LAST, index_now[1]})];
  wire        at_head  = (index_now[LN-1:2] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_first <= 1'b0;
      x_last  <= 1'b0;
    end else begin
      x_valid <= smp_valid;
      x_first <= smp_valid && smp_first;
      x_last  <= smp_valid && smp_last;
    end
  end

  always_ff @(posedge clk) begin
    x_re        <= smp_data[31:16];
    x_im        <= smp_data[15:0];
    x_re_triple <= re_wide + (re_wide << 1);
    x_im_triple <= im_wide + (im_wide << 1);
    odd_half    <= table_word[31:16];

    if (at_head) begin
      coef <= index_now[0] ? head_now[31:16] : head_now[15:0];
    end else begin
      coef <= index_now[0] ? odd_half : table_word[15:0];
    end

    if (smp_valid && smp_first) begin
      w_tag <= smp_tag;
    end
  end

  // carry-save product
  logic        p_valid;
  logic        p_first;
  logic        p_last;
  logic [31:0] p_re_sum;
  logic [31:0] p_re_carry;
  logic [31:0] p_im_sum;
  logic [31:0] p_im_carry;
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;

  mkr_window_product u_product_re (
    .x        (x_re),
    .x_triple (x_re_triple),
    .coef     (coef),
    .sum      (re_sum),
    .carry    (re_carry)
  );

  mkr_window_product u_product_im (
    .x        (x_im),
    .x_triple (x_im_triple),
    .coef     (coef),
    .sum      (im_sum),
    .carry    (im_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
      p_first <= 1'b0;
      p_last  <= 1'b0;
    end else begin
      p_valid <= x_valid;
      p_first <= x_first;
      p_last  <= x_last;
    end
  end

  // the rounding one goes into carry bit 0, which the compression leaves free
  always_ff @(posedge clk) begin
    p_re_sum   <= re_sum;
    p_re_carry <= {re_carry[31:1], 1'b1};
    p_im_sum   <= im_sum;
    p_im_carry <= {im_carry[31:1], 1'b1};
  end

  // final add and halving
  wire [31:0] sum_re = p_re_sum + p_re_carry;
  wire [31:0] sum_im = p_im_sum + p_im_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_first <= 1'b0;
      w_last  <= 1'b0;
    end else begin
      w_valid <= p_valid;
      w_first <= p_first;
      w_last  <= p_last;
    end
  end

  always_ff @(posedge clk) begin
    w_re <= {sum_re[31], sum_re[31:1]};
    w_im <= {sum_im[31], sum_im[31:1]};
  end

  // frame held and busy
  always_ff @(posedge clk) begin
    if (rst) begin
      win_in_use  <= 1'b0;
      window_busy <= 1'b0;
    end else begin
      win_in_use  <= smp_valid || x_valid || p_valid;
      window_busy <= smp_valid || x_valid || p_valid || w_valid || fill_on
                     || (fill_token != '0) || (access_token != '0) || tbl_ack;
    end
  end

endmodule
