// widths, state codes and context records shared by the clk_dsp units
package ctr_pkg;

  typedef logic signed [11:0] s12_t;

  // acquisition states; 0 (START) and the unused codes 6 and 7 start the acquisition
  localparam logic [2:0] ACQ_CLEAR = 3'd1;
  localparam logic [2:0] ACQ_SWEEP = 3'd2;
  localparam logic [2:0] ACQ_PEAK  = 3'd3;
  localparam logic [2:0] ACQ_TRACK = 3'd4;
  localparam logic [2:0] ACQ_VSB   = 3'd5;

  // group A: resampler window and timing NCO
  typedef struct packed {
    s12_t [3:1]  win_i;
    s12_t [3:1]  win_q;
    logic [20:0] tacc;
    logic        onflag;
  } group_a_t;

  // group C, timing loop fields
  typedef struct packed {
    logic signed [15:0] tctl;
    logic signed [17:0] tint;
  } timing_t;

  // group C, Gardner detector fields
  typedef struct packed {
    s12_t g_on_i;
    s12_t g_on_q;
    s12_t g_mid_i;
    s12_t g_mid_q;
    logic g_valid;
  } gardner_t;

  typedef struct packed {
    logic       locked;
    logic [4:0] count;
  } lock_t;

  // group C, carrier loop fields
  typedef struct packed {
    logic signed [15:0] cfreq;
    logic signed [19:0] cint;
    lock_t              lock;
  } carrier_t;

  // group C, acquisition fields
  typedef struct packed {
    logic signed [15:0] fd_i;
    logic signed [15:0] fd_q;
    logic [2:0]         acq_state;
    logic [7:0]         acq_step;
    logic [3:0]         acq_pass;
    logic [9:0]         acq_dwell;
  } acq_t;

  typedef struct packed {
    timing_t  timing;
    gardner_t gardner;
    carrier_t carrier;
    acq_t     acq;
  } group_c_t;

  // memory test command, from the sequencer's output register to every port register and check; for a read the
  // data bits give the expected word in the same form as a write's
  typedef struct packed {
    logic       enable;
    logic       memory_enable;
    logic       write_enable;
    logic       read_enable;
    logic [7:0] address;
    logic       data_even;
    logic       data_odd;
    logic       row;
    logic       mask_even;
    logic       mask_odd;
  } mbist_command_t;

endpackage
