// Resume register that offers one ready thread a cycle to the core.
module pyu_part_sched
  import pyu_pkg::*;
#(
  parameter int THREADS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pick_valid,
  input  logic [THREADS-1:0]       pick,
  input  logic [THREADS*2-1:0]     thread_cause,
  input  logic [THREADS*SLOTS-1:0] thread_landed,
  input  logic [THREADS*SLOTS-1:0] thread_error,
  output logic                     core_resume_valid,
  input  logic                     core_resume_ready,
  output logic [THREAD_BITS-1:0]   core_resume_thread,
  output logic [1:0]               core_resume_cause,
  output logic [SLOTS-1:0]         core_resume_landed,
  output logic [SLOTS-1:0]         core_resume_error,
  output logic [THREADS-1:0]       offered,
  output logic [THREADS-1:0]       resumed
);

  logic                   load;
  logic [THREAD_BITS-1:0] pick_thread;
  logic [1:0]             pick_cause;
  logic [SLOTS-1:0]       pick_landed;
  logic [SLOTS-1:0]       pick_error;

  // PICKED THREAD FIELDS
  always_comb begin
    pick_thread = '0;
    pick_cause  = '0;
    pick_landed = '0;
    pick_error  = '0;
    for (int t = 0; t < THREADS; t++) begin
      pick_thread |= {THREAD_BITS{pick[t]}} & THREAD_BITS'(t);
      pick_cause  |= {2{pick[t]}} & thread_cause[t*2 +: 2];
      pick_landed |= {SLOTS{pick[t]}} & thread_landed[t*SLOTS +: SLOTS];
      pick_error  |= {SLOTS{pick[t]}} & thread_error[t*SLOTS +: SLOTS];
    end
  end

  // RESUME REGISTER
  // The accept loads the next pick in its own cycle, so a burst of ready
  // threads resumes at one a cycle.
  assign load = ~core_resume_valid | core_resume_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_resume_valid  <= 1'b0;
      core_resume_thread <= '0;
      core_resume_cause  <= '0;
      core_resume_landed <= '0;
      core_resume_error  <= '0;
      offered            <= '0;
    end else if (load) begin
      core_resume_valid  <= pick_valid;
      core_resume_thread <= pick_thread;
      core_resume_cause  <= pick_cause;
      core_resume_landed <= pick_landed;
      core_resume_error  <= pick_error;
      offered            <= pick;
    end
  end

  assign resumed = offered & {THREADS{core_resume_ready}};

endmodule
