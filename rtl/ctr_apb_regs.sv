// APB3 slave and register map of the block, pclk domain
module ctr_apb_regs #(
  parameter int NUM_CH     = 6,
  parameter int NUM_MACROS = 6,
  parameter int WIDTH      = 32
) (
  input  logic                 pclk,
  input  logic                 prst_n,
  input  logic                 scan_en,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  // registers sit at word addresses and no field holds write data bits 31 to 29
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // configuration transfer
  input  logic                 pending,
  output logic                 take,
  output logic                 take_apply,
  output logic                 take_clear_err,
  output logic                 take_memory_test,

  // configuration registers
  output logic [NUM_CH-1:0]    mode,
  output logic [NUM_CH-1:0]    restart,
  output logic [NUM_CH*20-1:0] tstep,
  output logic [NUM_CH*4-1:0]  kpt,
  output logic [NUM_CH*4-1:0]  kit,
  output logic [NUM_CH*16-1:0] f_vsb,
  output logic [3:0]           kpc,
  output logic [3:0]           kic,
  output logic [15:0]          f_start,
  output logic [15:0]          f_step,
  output logic [7:0]           km1,
  output logic [3:0]           pm1,
  output logic [9:0]           dm1,
  output logic [15:0]          corner,
  output logic [11:0]          lock_err,
  output logic [4:0]           lock_on,
  output logic [4:0]           lock_off,
  output logic [10:0]          pilot_level,

  // status copy
  input  logic [NUM_CH-1:0]    status_lock,
  input  logic [NUM_CH*3-1:0]  status_state,
  input  logic [NUM_CH*8-1:0]  status_peak,
  input  logic                 status_err_sticky,
  input  logic [15:0]          status_err_count,
  input  logic                 status_mbist_busy,
  input  logic                 status_mbist_done,
  input  logic                 status_mbist_ignored,
  input  logic [NUM_MACROS*16-1:0] status_mbist_result,
  input  logic                 status_load
);

  localparam logic [9:0] ADDR_CTRL         = 10'h000;
  localparam logic [9:0] ADDR_ID           = 10'h001;
  localparam logic [9:0] ADDR_MODE         = 10'h002;
  localparam logic [9:0] ADDR_CGAIN        = 10'h004;
  localparam logic [9:0] ADDR_SWEEP_START  = 10'h005;
  localparam logic [9:0] ADDR_SWEEP_STEP   = 10'h006;
  localparam logic [9:0] ADDR_SWEEP_SIZE   = 10'h007;
  localparam logic [9:0] ADDR_CORNER       = 10'h008;
  localparam logic [9:0] ADDR_LOCK         = 10'h009;
  localparam logic [9:0] ADDR_VLOCK        = 10'h00A;
  localparam logic [9:0] ADDR_TSTEP        = 10'h010;
  localparam logic [9:0] ADDR_TGAIN        = 10'h018;
  localparam logic [9:0] ADDR_STATUS       = 10'h020;
  localparam logic [9:0] ADDR_ERRCOUNT     = 10'h021;
  localparam logic [9:0] ADDR_ACQ          = 10'h022;
  localparam logic [9:0] ADDR_VSTART       = 10'h028;
  localparam logic [9:0] ADDR_PEAK         = 10'h030;
  localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h0C0;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h0C1;
  localparam logic [9:0] ADDR_MBIST_RESULT = 10'h0D0;

  localparam logic [31:0] ID_VALUE    = 32'h4354_0100 | 32'(NUM_CH);
  localparam logic [19:0] TSTEP_RESET = 20'h1_0000;
  localparam logic [10:0] VLOCK_RESET = 11'h7FF;

  logic        write_clk;
  logic [9:0]  word;
  logic [2:0]  channel;
  logic        tstep_hit;
  logic        tgain_hit;
  logic        vstart_hit;
  logic        peak_hit;
  logic        result_hit;
  logic        command_register;
  logic [NUM_MACROS-1:0] mbist_fail;
  logic        stale_status;
  logic        fresh_request;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic [31:0] read_value;
  logic        setup;
  logic [9:0]  setup_word;
  logic        write;

  // address decode
  assign word       = apb_paddr[11:2];
  assign channel    = word[2:0];
  assign tstep_hit  = word[9:3] == ADDR_TSTEP[9:3] && 32'(channel) < NUM_CH;
  assign tgain_hit  = word[9:3] == ADDR_TGAIN[9:3] && 32'(channel) < NUM_CH;
  assign vstart_hit = word[9:3] == ADDR_VSTART[9:3] && 32'(channel) < NUM_CH;
  assign peak_hit   = word[9:3] == ADDR_PEAK[9:3] && 32'(channel) < NUM_CH;
  assign result_hit = word[9:3] == ADDR_MBIST_RESULT[9:3] && 32'(channel) < NUM_MACROS;

  // the FAIL bit of each macro's result
  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_fail
    assign mbist_fail[m] = status_mbist_result[16*m+15];
  end

  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b0;
    case (word)
      ADDR_CTRL,
      ADDR_MBIST_CTRL,
      ADDR_MODE,
      ADDR_CGAIN,
      ADDR_SWEEP_START,
      ADDR_SWEEP_STEP,
      ADDR_SWEEP_SIZE,
      ADDR_CORNER,
      ADDR_LOCK,
      ADDR_VLOCK: begin
        read_only = 1'b0;
      end
      ADDR_ID,
      ADDR_STATUS,
      ADDR_ERRCOUNT,
      ADDR_ACQ,
      ADDR_MBIST_STATUS: begin
        read_only = 1'b1;
      end
      default: begin
        mapped    = tstep_hit || tgain_hit || vstart_hit || peak_hit || result_hit;
        read_only = peak_hit || result_hit;
      end
    endcase
  end

  // MBIST_CTRL starts a configuration transfer as CTRL does, under the same pending rule
  assign command_register = word == ADDR_CTRL || word == ADDR_MBIST_CTRL;
  assign error            = !mapped || (apb_pwrite && read_only) || (apb_pwrite && command_register && pending);

  // read mux
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_CTRL: begin
        read_value[0] = pending;
      end
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_MODE: begin
        read_value[NUM_CH-1:0]   = mode;
        read_value[NUM_CH+7:8]   = restart;
      end
      ADDR_CGAIN: begin
        read_value[3:0]  = kpc;
        read_value[11:8] = kic;
      end
      ADDR_SWEEP_START: begin
        read_value[15:0] = f_start;
      end
      ADDR_SWEEP_STEP: begin
        read_value[15:0] = f_step;
      end
      ADDR_SWEEP_SIZE: begin
        read_value[7:0]   = km1;
        read_value[11:8]  = pm1;
        read_value[25:16] = dm1;
      end
      ADDR_CORNER: begin
        read_value[15:0] = corner;
      end
      ADDR_LOCK: begin
        read_value[11:0]  = lock_err;
        read_value[20:16] = lock_on;
        read_value[28:24] = lock_off;
      end
      ADDR_VLOCK: begin
        read_value[10:0] = pilot_level;
      end
      ADDR_STATUS: begin
        read_value[0]          = status_err_sticky;
        read_value[NUM_CH+7:8] = status_lock;
      end
      ADDR_ERRCOUNT: begin
        read_value[15:0] = status_err_count;
      end
      ADDR_ACQ: begin
        read_value[NUM_CH*3-1:0] = status_state;
      end
      ADDR_MBIST_STATUS: begin
        read_value[0]              = status_mbist_busy || stale_status;
        read_value[1]              = status_mbist_done && !stale_status;
        read_value[2]              = |mbist_fail;
        read_value[3]              = status_mbist_ignored;
        read_value[NUM_MACROS+7:8] = mbist_fail;
        read_value[19:16]          = 4'(NUM_MACROS);
        read_value[20]             = WIDTH == 64;
      end
      default: begin
        for (int c = 0; c < NUM_CH; c++) begin
          if (tstep_hit && channel == 3'(c)) begin
            read_value[19:0] = tstep[20*c+:20];
          end
          if (tgain_hit && channel == 3'(c)) begin
            read_value[3:0]  = kpt[4*c+:4];
            read_value[11:8] = kit[4*c+:4];
          end
          if (vstart_hit && channel == 3'(c)) begin
            read_value[15:0] = f_vsb[16*c+:16];
          end
          if (peak_hit && channel == 3'(c)) begin
            read_value[7:0] = status_peak[8*c+:8];
          end
        end
        for (int m = 0; m < NUM_MACROS; m++) begin
          if (result_hit && channel == 3'(m)) begin
            read_value[15:0] = status_mbist_result[16*m+:16];
          end
        end
      end
    endcase
  end

  // setup phase: response registered
  assign setup = apb_psel && !(apb_penable && apb_pready);

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (setup) begin
        apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
        apb_pslverr <= error;
      end
    end
  end

  // word address of the last setup phase: APB3 sets up every transfer, so it is loaded before any access phase
  // reads it and needs no reset
  always_ff @(posedge pclk) begin
    if (setup) begin
      setup_word <= word;
    end
  end

  // access phase: write lands at the completing edge
  assign write          = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr && word == setup_word;
  assign take             = write && ((word == ADDR_CTRL && apb_pwdata[1:0] != 2'b00) || (word == ADDR_MBIST_CTRL && apb_pwdata[0]));
  assign take_apply       = word == ADDR_CTRL && apb_pwdata[0];
  assign take_clear_err   = word == ADDR_CTRL && apb_pwdata[1];
  assign take_memory_test = word == ADDR_MBIST_CTRL;

  // so that a poll right after an accepted START never reads the previous test's DONE, the status reads BUSY 1
  // and DONE 0 from that write until the first copy whose snapshot was requested after the transfer's
  // acknowledge arrived: the copy that requests a snapshot while no transfer is pending, then the next one
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      stale_status  <= 1'b0;
      fresh_request <= 1'b0;
    end else if (take && take_memory_test) begin
      stale_status  <= 1'b1;
      fresh_request <= 1'b0;
    end else if (stale_status && status_load && fresh_request) begin
      stale_status  <= 1'b0;
      fresh_request <= 1'b0;
    end else if (stale_status && status_load && !pending) begin
      fresh_request <= 1'b1;
    end
  end

  // the configuration registers change only on a write: their clock runs only then, and in reset as the free
  // clock did, so that a simulation that starts in reset loads the reset values
  ctr_clock_gate u_write_gate (
    .clk         (pclk),
    .enable      (write || !prst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge prst_n) begin
    if (!prst_n) begin
      mode     <= '0;
      restart  <= '0;
      kpc      <= '0;
      kic      <= '0;
      f_start  <= '0;
      f_step   <= '0;
      km1      <= '0;
      pm1      <= '0;
      dm1      <= '0;
      corner   <= '0;
      lock_err <= '0;
      lock_on  <= '0;
      lock_off <= '0;
      pilot_level <= VLOCK_RESET;
    end else if (write) begin
      case (word)
        ADDR_MODE: begin
          mode    <= apb_pwdata[NUM_CH-1:0];
          restart <= apb_pwdata[NUM_CH+7:8];
        end
        ADDR_CGAIN: begin
          kpc <= apb_pwdata[3:0];
          kic <= apb_pwdata[11:8];
        end
        ADDR_SWEEP_START: begin
          f_start <= apb_pwdata[15:0];
        end
        ADDR_SWEEP_STEP: begin
          f_step <= apb_pwdata[15:0];
        end
        ADDR_SWEEP_SIZE: begin
          km1 <= apb_pwdata[7:0];
          pm1 <= apb_pwdata[11:8];
          dm1 <= apb_pwdata[25:16];
        end
        ADDR_CORNER: begin
          corner <= apb_pwdata[15:0];
        end
        ADDR_LOCK: begin
          lock_err <= apb_pwdata[11:0];
          lock_on  <= apb_pwdata[20:16];
          lock_off <= apb_pwdata[28:24];
        end
        ADDR_VLOCK: begin
          pilot_level <= apb_pwdata[10:0];
        end
        ADDR_CTRL: begin
          // restart bits are consumed by an APPLY transfer
          if (take && take_apply) begin
            restart <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // per-channel timing step, timing gains and VSB start frequency
  always_ff @(posedge write_clk or negedge prst_n) begin
    if (!prst_n) begin
      tstep <= {NUM_CH{TSTEP_RESET}};
      kpt   <= '0;
      kit   <= '0;
      f_vsb <= '0;
    end else begin
      for (int c = 0; c < NUM_CH; c++) begin
        if (write && tstep_hit && channel == 3'(c)) begin
          tstep[20*c+:20] <= apb_pwdata[19:0];
        end
        if (write && tgain_hit && channel == 3'(c)) begin
          kpt[4*c+:4] <= apb_pwdata[3:0];
          kit[4*c+:4] <= apb_pwdata[11:8];
        end
        if (write && vstart_hit && channel == 3'(c)) begin
          f_vsb[16*c+:16] <= apb_pwdata[15:0];
        end
      end
    end
  end

endmodule
