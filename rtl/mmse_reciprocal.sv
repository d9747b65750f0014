// Diagonal reciprocal unit

module mmse_reciprocal (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // one request per column and group, served in column order
  input  logic [3:0]      column_request,
  input  logic [3:0]      column_cancel,
  input  logic [3:0][15:0] column_operand,
  output logic [3:0]      column_done,
  output logic [15:0]     result,

  // initialisation request, taken on its rising edge
  input  logic            init_request,
  input  logic [14:0]     init_operand,
  output logic            init_done,
  output logic [15:0]     init_result
);

  localparam int ITERATIONS = 15;

  typedef enum logic [2:0] {
    JOB_COLUMN0,
    JOB_COLUMN1,
    JOB_COLUMN2,
    JOB_COLUMN3,
    JOB_INIT
  } job_t;

  logic [3:0]  column_pending;
  logic        init_pending;
  logic        init_request_last;
  logic [14:0] init_pending_operand;
  logic        busy;
  logic [3:0]  count;
  job_t        job;
  logic        job_void;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [14:0] quotient;

  // Treat a diagonal below one as one, so the unit never divides by zero
  function automatic logic [15:0] clamp(input logic [15:0] operand);
    return (operand[15] || operand == 16'd0) ? 16'd1 : operand;
  endfunction

  function automatic logic [15:0] smear(input logic [15:0] value);
    logic [15:0] ones;
    ones = value;
    ones = ones | (ones >> 1);
    ones = ones | (ones >> 2);
    ones = ones | (ones >> 4);
    ones = ones | (ones >> 8);
    return ones;
  endfunction

  // Prepare every job's divisor and starting remainder from its held
  // operand, so that the cancel inputs, which arrive late in the cycle,
  // only select among them
  logic [4:0][15:0] candidate_divisor;
  logic [4:0][15:0] candidate_smear;

  for (genvar source = 0; source < 5; source++) begin : candidate
    if (source < 4) begin : column_source
      assign candidate_divisor[source] = clamp(column_operand[source]);
    end else begin : init_source
      assign candidate_divisor[source] = clamp({1'b0, init_pending_operand});
    end
    assign candidate_smear[source] = smear(candidate_divisor[source]);
  end

  // Pick the next job
  logic        launch;
  job_t        launch_job;
  logic [15:0] launch_divisor;
  logic [15:0] launch_smear;

  always_comb begin
    launch = ~busy & (init_pending | |(column_pending & ~column_cancel));
    launch_job = JOB_INIT;
    if (!init_pending) begin
      for (int column = 3; column >= 0; column--) begin
        if (column_pending[column] && !column_cancel[column]) begin
          launch_job = job_t'(column);
        end
      end
    end
    launch_divisor = candidate_divisor[launch_job];
    launch_smear = candidate_smear[launch_job];
  end

  // Queue
  logic init_edge;

  assign init_edge = init_request & ~init_request_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_pending <= '0;
      init_pending <= 1'b0;
      init_request_last <= 1'b0;
    end else begin
      column_pending <= (column_pending | column_request) & ~column_cancel;
      if (launch && launch_job != JOB_INIT) begin
        column_pending[launch_job[1:0]] <= column_request[launch_job[1:0]];
      end
      if (init_edge) begin
        init_pending <= 1'b1;
      end else if (launch && launch_job == JOB_INIT) begin
        init_pending <= 1'b0;
      end
      init_request_last <= init_request;
    end
  end

  logic operand_enable;
  logic operand_clk;

  assign operand_enable = init_edge | reset;

  mmse_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    init_pending_operand <= init_operand;
  end

  // Sequence the divider
  logic finish;

  assign finish = busy & (count == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      count <= '0;
      job <= JOB_INIT;
      job_void <= 1'b0;
      column_done <= '0;
      init_done <= 1'b0;
    end else begin
      column_done <= '0;
      init_done <= 1'b0;
      if (launch) begin
        busy <= 1'b1;
        count <= 4'(ITERATIONS);
        job <= launch_job;
        job_void <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
        if (job == JOB_INIT) begin
          init_done <= 1'b1;
        end else if (!job_void && !column_cancel[job[1:0]]) begin
          column_done[job[1:0]] <= 1'b1;
        end
      end else if (busy) begin
        count <= count - 4'd1;
      end
      if (busy && job != JOB_INIT && column_cancel[job[1:0]]) begin
        job_void <= 1'b1;
      end
    end
  end

  // Restoring division of 2^(k+15) - 1 by L, starting from the remainder 2^k - 1
  logic        divider_enable;
  logic        divider_clk;
  logic [16:0] trial;

  assign divider_enable = launch | (busy & ~finish);
  assign trial = {remainder, 1'b1} - {1'b0, divisor};

  mmse_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (launch) begin
      divisor <= launch_divisor;
      remainder <= {1'b0, launch_smear[15:1]};
      quotient <= '0;
    end else if (trial[16]) begin
      remainder <= {remainder[14:0], 1'b1};
      quotient <= {quotient[13:0], 1'b0};
    end else begin
      remainder <= trial[15:0];
      quotient <= {quotient[13:0], 1'b1};
    end
  end

  assign result = {1'b0, quotient};

  // Hold the initialisation result for the sweep
  logic init_result_enable;
  logic init_result_clk;

  assign init_result_enable = (finish & (job == JOB_INIT)) | reset;

  mmse_clock_gate u_init_result_gate (
    .clk         (clk),
    .enable      (init_result_enable),
    .test_enable (scan_en),
    .gated_clk   (init_result_clk)
  );

  always_ff @(posedge init_result_clk) begin
    init_result <= {1'b0, quotient};
  end

endmodule
