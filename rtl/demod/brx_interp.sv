// Cubic Lagrange interpolator in Farrow form: symbol requests, ring reads and the Horner steps.
module brx_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abort,

  input  logic [1:0]         eq_start,
  input  logic [15:0]        start0,
  input  logic [15:0]        start1,
  input  logic [11:0]        timing0,
  input  logic [11:0]        timing1,

  input  logic [1:0]         sym_req,
  output logic [1:0]         sym_overrun,

  input  logic [15:0]        newest0,
  input  logic [15:0]        newest1,
  input  logic [19:0]        data0,
  input  logic [19:0]        data1,
  output logic               read,
  output logic               read_chan,         // also the channel served last
  output logic [7:0]         read_addr,
  input  logic               read_grant,

  output logic [1:0]         horner_step,
  output logic               y_valid,
  output logic               y_chan,
  output logic signed [13:0] y_i,               // 6 y, input LSB
  output logic signed [13:0] y_q,
  input  logic               derot_busy
);

  logic [1:0][15:0] position;        // b of the channel's next symbol
  logic [1:0][7:0]  frac;            // mu, 1/256 sample
  logic [1:0][1:0]  pending;
  logic [1:0]       in_flight;

  logic             active;
  logic [1:0]       read_count;

  logic             tag1_valid;
  logic [1:0]       tag1_slot;
  logic             tag1_chan;
  logic             tag2_valid;
  logic [1:0]       tag2_slot;
  logic             tag2_chan;

  logic signed [9:0] slot_i [4];     // x(b-1) to x(b+2)
  logic signed [9:0] slot_q [4];


  // SCHEDULE
  // A symbol starts when x(b+2) is written, and reports an overrun instead when x(b-1) is
  // overwritten. A channel has one symbol in the interpolator at a time.
  // The next symbol starts three cycles after the last read of this one: its first sample then
  // lands after the last Horner step that reads the slot, and its Horner steps begin after the
  // derotator's last use of y. An overrun waits until the derotator is empty.
  logic [1:0][15:0] newest;
  logic [1:0][15:0] start;
  logic [1:0][11:0] timing;
  logic [1:0][15:0] age;
  logic [1:0][15:0] present_margin;
  logic [1:0][15:0] overrun_margin;
  logic [1:0]       overwritten;
  logic [1:0]       candidate;
  logic             select;
  logic             serve;
  logic             begin_symbol;
  logic             report_overrun;

  assign newest = {newest1, newest0};
  assign start  = {start1, start0};
  assign timing = {timing1, timing0};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      age[c]            = newest[c] - position[c];
      present_margin[c] = age[c] - 16'd2;
      overrun_margin[c] = age[c] - 16'd255;
      overwritten[c]    = ~overrun_margin[c][15];
      candidate[c]      = (pending[c] != 2'd0) & ~in_flight[c] & ~present_margin[c][15];
    end
  end

  assign select         = (candidate == 2'b11) ? ~read_chan : candidate[1];
  assign serve          = ~active & ~tag1_valid & ~tag2_valid & (candidate != 2'b00)
                          & ~(overwritten[select] & derot_busy);
  assign begin_symbol   = serve & ~overwritten[select];
  assign report_overrun = serve & overwritten[select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position    <= '0;
      frac        <= '0;
      pending     <= '0;
      in_flight   <= '0;
      sym_overrun <= '0;
    end else if (abort) begin
      pending     <= '0;
      in_flight   <= '0;
      sym_overrun <= '0;
    end else begin
      sym_overrun <= '0;
      for (int c = 0; c < 2; c++) begin
        if (eq_start[c]) begin
          position[c] <= start[c] + 16'(signed'(timing[c][11:8]));
          frac[c]     <= timing[c][7:0];
          pending[c]  <= 2'(sym_req[c]);
        end else begin
          pending[c] <= pending[c] + 2'(sym_req[c]) - 2'(serve & (select == 1'(c)));
        end
        if (y_valid & (y_chan == 1'(c))) begin
          in_flight[c] <= 1'b0;
        end
      end
      if (begin_symbol) begin
        position[select]  <= position[select] + 16'd2;
        in_flight[select] <= 1'b1;
      end
      if (report_overrun) begin
        sym_overrun[select] <= 1'b1;
      end
    end
  end

  // READS
  assign read      = active;
  assign read_addr = position[read_chan][7:0] - 8'd3 + {6'd0, read_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      read_count <= '0;
      read_chan  <= 1'b0;
      tag1_valid <= 1'b0;
      tag1_slot  <= '0;
      tag1_chan  <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_slot  <= '0;
      tag2_chan  <= 1'b0;
    end else if (abort) begin
      active     <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      if (begin_symbol) begin
        active     <= 1'b1;
        read_count <= '0;
        read_chan  <= select;
      end else if (read & read_grant) begin
        read_count <= read_count + 2'd1;
        if (read_count == 2'd3) begin
          active <= 1'b0;
        end
      end
      tag1_valid <= read & read_grant;
      tag1_slot  <= read_count;
      tag1_chan  <= read_chan;
      tag2_valid <= tag1_valid;
      tag2_slot  <= tag1_slot;
      tag2_chan  <= tag1_chan;
    end
  end

  // SAMPLE SLOTS
  logic [19:0] sample;
  logic        last_sample;

  assign sample      = tag2_chan ? data1 : data0;
  assign last_sample = tag2_valid & (tag2_slot == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        slot_i[k] <= '0;
        slot_q[k] <= '0;
      end
    end else if (tag2_valid) begin
      slot_i[tag2_slot] <= signed'(sample[19:10]);
      slot_q[tag2_slot] <= signed'(sample[9:0]);
    end
  end

  // FARROW COEFFICIENTS
  // Each coefficient is kept times 6, so that all are integer sums of the samples.
  function automatic logic signed [13:0] farrow(input logic [1:0] order, input logic signed [9:0] a,
                                                input logic signed [9:0] b, input logic signed [9:0] c,
                                                input logic signed [9:0] d);
    logic signed [13:0] wa;
    logic signed [13:0] wb;
    logic signed [13:0] wc;
    logic signed [13:0] wd;
    wa = 14'(a);
    wb = 14'(b);
    wc = 14'(c);
    wd = 14'(d);
    case (order)
      2'd3:    return wd - wa + 14'sd3 * (wb - wc);
      2'd2:    return 14'sd3 * (wa + wc) - 14'sd6 * wb;
      2'd1:    return 14'sd6 * wc - 14'sd2 * wa - 14'sd3 * wb - wd;
      default: return 14'sd6 * wb;
    endcase
  endfunction

  // HORNER STEPS
  // y = ((c3 mu + c2) mu + c1) mu + c0: c3 is loaded as x(b+2) arrives, then one product by mu a
  // cycle, so that the multipliers only see registers.
  logic signed [9:0]  last_i;
  logic signed [9:0]  last_q;
  logic [1:0]         order;
  logic signed [13:0] coef_i;
  logic signed [13:0] coef_q;
  logic signed [8:0]  mu;
  logic signed [22:0] scaled_i;
  logic signed [22:0] scaled_q;

  assign last_i   = last_sample ? signed'(sample[19:10]) : slot_i[3];
  assign last_q   = last_sample ? signed'(sample[9:0]) : slot_q[3];
  assign order    = last_sample ? 2'd3 : 2'd3 - horner_step;
  assign coef_i   = farrow(order, slot_i[0], slot_i[1], slot_i[2], last_i);
  assign coef_q   = farrow(order, slot_q[0], slot_q[1], slot_q[2], last_q);
  assign mu       = signed'({1'b0, frac[y_chan]});
  assign scaled_i = y_i * mu + 23'sd128;
  assign scaled_q = y_q * mu + 23'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner_step <= '0;
      y_i         <= '0;
      y_q         <= '0;
      y_valid     <= 1'b0;
      y_chan      <= 1'b0;
    end else if (abort) begin
      horner_step <= '0;
      y_valid     <= 1'b0;
    end else begin
      y_valid <= 1'b0;
      if (last_sample) begin
        horner_step <= 2'd1;
        y_chan      <= tag2_chan;
        y_i         <= coef_i;
        y_q         <= coef_q;
      end else if (horner_step != 2'd0) begin
        horner_step <= horner_step + 2'd1;
        y_i         <= coef_i + 14'(scaled_i >>> 8);
        y_q         <= coef_q + 14'(scaled_q >>> 8);
      end
      if (horner_step == 2'd3) begin
        y_valid <= 1'b1;
      end
    end
  end


endmodule
