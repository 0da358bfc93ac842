Faults used to check the clear's tests

Each fault was applied to a scratch copy of the RTL with rtl.patch applied,
built with the bench of tb.patch and run through all twelve runs with
+period_ns=8.695. To save builds, the faults sat in one scratch build, each
behind its own plusarg, and were run one at a time. Every other run passed
under each fault.

clear of INPUT_ERRORS lost (mvc_regs.sv)
  - assign core_clear_errors = clear_mask & {16{clear_now & ~clear_status}};
  + assign core_clear_errors = 16'd0;
  input_faults, error_clear, reset_video, reset_apb:
  "clear of the even inputs in traffic: INPUT_ERRORS bit 0 reads 1 right after
  the write that cleared it (mask 0x5555), with no error of input 0 near the
  clear"

clear of AXI_ERROR lost (mvc_regs.sv)
  - assign core_clear_axi_error = clear_mask[1] & clear_now & clear_status;
  + assign core_clear_axi_error = 1'b0;
  input_faults, reset_apb: "STATUS reads 0x00000002 right after the write that
  cleared AXI_ERROR"; reset_video: "AXI_ERROR after a clear met by a video
  reset: register 0x018 reads 0xffff0002, expected 0x00000000 under mask
  0x00000002"

wrong bit cleared, bit n clears bit n + 1 (mvc_regs.sv)
  - assign core_clear_errors = clear_mask & ...
  + assign core_clear_errors = {clear_mask[14:0], clear_mask[15]} & ...
  input_faults: "INPUT_ERRORS bit 3 reads 0, the model expects 1" and the
  read-back failure above; error_clear: "INPUT_ERRORS bit 15 reads 0, the
  model expects 1"

every error lost in the clear's cycle (mvc_sched.sv)
  - input_errors <= (input_errors & ~clear_errors) | error_pulse;
  + if (|clear_errors) input_errors <= input_errors & ~clear_errors;
  + else input_errors <= input_errors | error_pulse;
  error_clear, in each of its three rounds: "input 8's bad line 2 core cycles
  after the start of a clear of input 15 is lost from INPUT_ERRORS"

apb_pready early, the write completes without the acknowledge (mvc_regs.sv)
  - assign clear_done = ~core_rst_apb_n | (clear_request & clear_acknowledge_seen);
  + assign clear_done = ~core_rst_apb_n | clear_request;
  input_faults, error_clear, reset_video: "clear of the even inputs in
  traffic: clearing write of 0x00005555 to 0x01c with a set bit completed
  after 1 wait cycles, too early for the clear to have crossed", and the
  read-back failures; reset_core: "the clear of INPUT_ERRORS was not waiting
  when the core reset came"; reset_apb: "the clear of INPUT_ERRORS completed
  before the APB reset met it"

apb_pready late, the write held to 12 wait cycles (mvc_regs.sv, a counter
of wait cycles added to clear_done and to the fall of clear_request)
  input_faults, error_clear, refpulse, reset_video: "clear of AXI_ERROR in
  traffic: clearing write of 0xffffffff to 0x018 waited 13 APB cycles, limit
  10"

core reset does not end the wait (mvc_regs.sv)
  - assign clear_done = ~core_rst_apb_n | (clear_request & clear_acknowledge_seen);
  + assign clear_done = clear_request & clear_acknowledge_seen;
  reset_core: "APB: no apb_pready for access to 0x01c" and "clear met by a
  core reset completed 3945.0 ns after the reset fell"

write of zeros to INPUT_ERRORS starts a handshake (mvc_regs.sv)
  - & ((select_input_errors & (|apb_pwdata[15:0]))
  + & ((select_input_errors)
  input_faults: "INPUT_ERRORS written with zeros in bits 15:0: write of
  0xffff0000 to 0x01c clears nothing but waited 4 APB cycles"

STATUS bit 1 cleared by writing 0 (mvc_regs.sv, apb_pwdata[1] inverted in
clear_write and clear_mask[1] inverted in core_clear_axi_error)
  input_faults: "STATUS written with AXI_ERROR's bit 0: write of 0xfffffffd
  to 0x018 clears nothing but waited 3 APB cycles" and "STATUS reads
  0x00000000 after a write of 0 to AXI_ERROR's bit"

video reset drops the request (mvc_regs.sv)
  - assign clear_rst_n = apb_rst_n & core_rst_apb_n;
  + assign clear_rst_n = apb_rst_n & core_rst_apb_n & video_rst_n;
  reset_video: "APB: no apb_pready for access to 0x018"

APB reset keeps the request (mvc_regs.sv)
  - assign clear_rst_n = apb_rst_n & core_rst_apb_n;
  + assign clear_rst_n = core_rst_apb_n;
  reset_apb: "STATUS reads 0xffff0002 right after the write that cleared
  AXI_ERROR"

ID left at 0x4D564301 (the base RTL)
  every run: "after reset: register 0x000 reads 0x4d564301, expected
  0x4d564302 under mask 0xffffffff"

Faults that pass the bench

Three faults pass every run, and no test at the ports can catch them
without a stated latency from a bad pixel to its sticky bit:

  - an error of a cleared bit lost in the clear's cycle
    (input_errors <= (input_errors | error_pulse) & ~clear_errors)
  - an AXI4 error lost in the cycle that clears AXI_ERROR (the clear
    given priority over the error in mvc_axi.sv)
  - the clear applied for the whole time the request is seen rather than
    one cycle (clear_now without ~clear_acknowledge)

Each looks at the ports like a correct design whose errors reach their
bits one or more cycles later. The error_clear run shows the shift (its
calibration finds errors outliving the clear from 1 and 6 core cycles
after the clear's start instead of 0) but cannot judge it. The rule that
an error in the clear's cycle sets its bit is therefore left to a
property on the core side.

Assertion check, added to rtl.patch after the runs above: a copy of the
patched RTL in which a clear wins over an error in the same cycle, for
INPUT_ERRORS and AXI_ERROR, fails the error_clear run with
'Assertion failed in mvc_tb.dut.u_sched.no_lost_error' at 10205 ns; the
runs input_faults and reset_core still pass, since no error of a bit
falls in the cycle of its own clear there.
