// depth of the X and Y banks: 512 with the build define MZD_XY_512, else 256
`ifdef MZD_XY_512
`define MZD_XY_WORDS 512
`endif
`ifndef MZD_XY_WORDS
`define MZD_XY_WORDS 256
`endif

package mzd_pkg;

  // control word fields
  localparam int CW_SEQ_LSB = 48;
  localparam int CW_AGUX_LSB = 40;
  localparam int CW_AGUY_LSB = 32;
  localparam int CW_DP1_LSB = 22;
  localparam int CW_DP0_LSB = 12;
  localparam int CW_DEC_LSB = 8;
  localparam int CW_MOV_LSB = 0;

  // sequencer operations
  localparam logic [3:0] SEQ_NEXT = 4'd0;
  localparam logic [3:0] SEQ_JMP = 4'd1;
  localparam logic [3:0] SEQ_JCC = 4'd2;
  localparam logic [3:0] SEQ_JNC = 4'd3;
  localparam logic [3:0] SEQ_LOOPI = 4'd4;
  localparam logic [3:0] SEQ_LOOPR = 4'd5;
  localparam logic [3:0] SEQ_WAIT = 4'd6;
  localparam logic [3:0] SEQ_HALT = 4'd7;

  // conditions
  localparam logic [3:0] COND_ALWAYS = 4'd0;
  localparam logic [3:0] COND_Z0 = 4'd1;
  localparam logic [3:0] COND_N0 = 4'd2;
  localparam logic [3:0] COND_Z1 = 4'd3;
  localparam logic [3:0] COND_N1 = 4'd4;
  localparam logic [3:0] COND_HF = 4'd5;
  localparam logic [3:0] COND_FEND = 4'd6;
  localparam logic [3:0] COND_INRDY = 4'd7;
  localparam logic [3:0] COND_TBIDLE = 4'd8;

  // address unit access and step codes
  localparam logic [1:0] AGU_NONE = 2'd0;
  localparam logic [1:0] AGU_READ = 2'd1;
  localparam logic [1:0] AGU_WRITE = 2'd2;
  localparam logic [1:0] AGU_MODIFY = 2'd3;
  localparam logic [1:0] STEP_NONE = 2'd0;
  localparam logic [1:0] STEP_INC = 2'd1;
  localparam logic [1:0] STEP_DEC = 2'd2;
  localparam logic [1:0] STEP_MOD = 2'd3;
  localparam logic [1:0] MODE_LINEAR = 2'd0;
  localparam logic [1:0] MODE_MODULO = 2'd1;
  localparam logic [1:0] MODE_BITREV = 2'd2;

  // datapath operations
  localparam logic [3:0] DP_NOP = 4'd0;
  localparam logic [3:0] DP_CLR = 4'd1;
  localparam logic [3:0] DP_MPY = 4'd2;
  localparam logic [3:0] DP_MAC = 4'd3;
  localparam logic [3:0] DP_MSU = 4'd4;
  localparam logic [3:0] DP_LDX = 4'd5;
  localparam logic [3:0] DP_ADDX = 4'd6;
  localparam logic [3:0] DP_SUBX = 4'd7;
  localparam logic [3:0] DP_SHR = 4'd8;
  localparam logic [3:0] DP_SHL = 4'd9;
  localparam logic [3:0] DP_NEG = 4'd10;
  localparam logic [3:0] DP_ABS = 4'd11;
  localparam logic [3:0] DP_ADDO = 4'd12;
  localparam logic [3:0] DP_MOVO = 4'd13;

  // decoder operations
  localparam logic [3:0] DEC_VINIT = 4'b1000;
  localparam logic [3:0] DEC_VFLUSH = 4'b1001;

  // move operations
  localparam logic [1:0] MOV_NONE = 2'd0;
  localparam logic [1:0] MOV_X = 2'd1;
  localparam logic [1:0] MOV_Y = 2'd2;

  // core register numbers
  localparam logic [5:0] CR_CTRL = 6'h00;
  localparam logic [5:0] CR_START_PC = 6'h01;
  localparam logic [5:0] CR_STATUS = 6'h02;
  localparam logic [5:0] CR_HFLAG = 6'h03;
  localparam logic [5:0] CR_CYCLES = 6'h04;
  localparam logic [5:0] CR_STEPS = 6'h05;
  localparam logic [5:0] CR_DST_FIRST = 6'h06;
  localparam logic [5:0] CR_DST_LAST = 6'h07;
  localparam logic [5:0] CR_BMU_CFG = 6'h08;
  localparam logic [5:0] CR_GEN = 6'h09;
  localparam logic [5:0] CR_VINIT = 6'h0A;
  localparam logic [5:0] CR_TB_CFG = 6'h0B;
  localparam logic [5:0] CR_CNT0 = 6'h0C;
  localparam logic [5:0] CR_XP0 = 6'h10;
  localparam logic [5:0] CR_XM0 = 6'h14;
  localparam logic [5:0] CR_XB0 = 6'h18;
  localparam logic [5:0] CR_XL0 = 6'h1C;
  localparam logic [5:0] CR_YP0 = 6'h20;
  localparam logic [5:0] CR_YM0 = 6'h24;
  localparam logic [5:0] CR_YB0 = 6'h28;
  localparam logic [5:0] CR_YL0 = 6'h2C;
  localparam logic [5:0] CR_SIN_STAT = 6'h30;
  localparam logic [5:0] CR_SOUT_STAT = 6'h31;
  localparam logic [5:0] CR_SIN_FEND = 6'h32;

  // host page of the deep build, outside the core registers
  localparam logic [10:0] HOST_PAGE_ADDR = 11'h7FF;

endpackage
