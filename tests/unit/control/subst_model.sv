// Substitution pass timing model

module subst_model
  import mmse_pkg::*;
#(
  parameter bit FORWARD = 1'b1,
  parameter int TAIL = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [7:0]   start_group,
  input  logic [5:0]   start_source_base,
  input  logic         start_result_bank,
  output logic         start_ready,
  output logic         load_request,
  output logic [7:0]   load_group,
  input  logic         load_grant,
  input  logic         load_valid,
  output logic         source_read,
  output logic [5:0]   source_read_address,
  input  logic [127:0] source_read_data,
  output logic         result_write,
  output logic [5:0]   result_write_address,
  output logic [127:0] result_write_data,
  output logic         done,
  output logic         pass_begin
);

  localparam int PASS = 384 / LANES;
  localparam int PER_LANE = VECTORS / LANES;
  localparam int BATCH_READS = 4 * LANES;
  localparam int SLOTS = 1024;

  // queued pass
  logic queued;
  logic queued_loaded;
  logic load_outstanding;
  logic [7:0] queued_group;
  logic [5:0] queued_base;
  logic queued_bank;

  // running pass
  logic running;
  int phase;
  int begun;
  logic [5:0] base;
  logic bank;
  int cycle;

  // read in flight, its data arrives two edges after the request is set
  logic read_pending;
  int read_vector;
  int read_batch;
  int read_position;
  logic read_bank;
  int read_begun;
  logic read_arriving;
  int arriving_vector;
  int arriving_batch;
  int arriving_position;
  logic arriving_bank;
  int arriving_begun;

  // write and done schedule, indexed by cycle
  bit write_due [SLOTS];
  logic [5:0] write_address_due [SLOTS];
  logic [127:0] write_data_due [SLOTS];
  bit done_due [SLOTS];

  assign start_ready = ~queued & ~reset;
  assign load_request = queued & ~queued_loaded & ~load_outstanding;
  assign load_group = queued_group;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    source_read <= 1'b0;
    pass_begin <= 1'b0;
    result_write <= write_due[(cycle + 1) % SLOTS];
    result_write_address <= write_address_due[(cycle + 1) % SLOTS];
    result_write_data <= write_data_due[(cycle + 1) % SLOTS];
    done <= done_due[(cycle + 1) % SLOTS];
    write_due[(cycle + 1) % SLOTS] = 1'b0;
    done_due[(cycle + 1) % SLOTS] = 1'b0;
    if (reset) begin
      queued <= 1'b0;
      queued_loaded <= 1'b0;
      load_outstanding <= 1'b0;
      running <= 1'b0;
      read_pending <= 1'b0;
      read_arriving <= 1'b0;
      result_write <= 1'b0;
      done <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_due[slot] = 1'b0;
        done_due[slot] = 1'b0;
      end
    end else begin
      // factor load into the next-pass register
      if (load_request & load_grant) begin
        load_outstanding <= 1'b1;
      end
      if (load_valid) begin
        load_outstanding <= 1'b0;
        queued_loaded <= 1'b1;
      end

      // result of the read issued two edges ago
      if (read_arriving) begin
        int due;
        due = arriving_begun + 64 * (arriving_batch + 1) - BATCH_READS + TAIL + arriving_position;
        write_due[due % SLOTS] = 1'b1;
        write_address_due[due % SLOTS] = {arriving_bank, 5'(arriving_vector)};
        write_data_due[due % SLOTS] = source_read_data;
      end
      read_arriving <= read_pending;
      arriving_vector <= read_vector;
      arriving_batch <= read_batch;
      arriving_position <= read_position;
      arriving_bank <= read_bank;
      arriving_begun <= read_begun;
      read_pending <= 1'b0;

      // issue
      if (running) begin
        int batch;
        int position;
        batch = phase / 64;
        position = phase % 64;
        if (position < BATCH_READS) begin
          int vector;
          vector = (position / 4) * PER_LANE + 4 * batch + position % 4;
          source_read <= 1'b1;
          source_read_address <= FORWARD ? base + 6'(vector) : {base[5], 5'(vector)};
          read_pending <= 1'b1;
          read_vector <= vector;
          read_batch <= batch;
          read_position <= position;
          read_bank <= bank;
          read_begun <= begun;
        end
        phase <= phase + 1;
        if (phase == PASS - 1) begin
          running <= 1'b0;
          done_due[(begun + PASS + TAIL) % SLOTS] = 1'b1;
        end
      end

      // Begin the queued pass in the cycle after the running one ends.
      if (queued & queued_loaded & (~running | (phase == PASS - 1))) begin
        running <= 1'b1;
        phase <= 0;
        begun <= cycle + 1;
        base <= queued_base;
        bank <= queued_bank;
        queued <= 1'b0;
        queued_loaded <= 1'b0;
        pass_begin <= 1'b1;
      end

      if (start) begin
        if (!start_ready) begin
          $error("subst: start while not ready");
        end
        queued <= 1'b1;
        queued_loaded <= 1'b0;
        queued_group <= start_group;
        queued_base <= start_source_base;
        queued_bank <= start_result_bank;
      end
    end
  end

endmodule
