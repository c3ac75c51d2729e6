package arp_pkg;

  // partitions along the spine
  localparam int BEAMS = 8;
  localparam int POSITIONS = 4;

  // beats
  localparam int DATA_BITS = 128;
  localparam int USER_BITS = 8;
  localparam int DEST_BITS = 3;
  localparam int BEAT_BITS = DATA_BITS + USER_BITS + 1;

  // configuration word index
  localparam logic [1:0] CONFIG_STEER = 2'd0;
  localparam logic [1:0] CONFIG_SCALARS = 2'd1;
  localparam logic [1:0] CONFIG_WINDOW = 2'd2;

  // credits, each equal to the buffer behind it
  localparam int SAMPLE_CREDITS = 4;
  localparam int MOMENT_CREDITS = 2;

  // state memory
  localparam int STATE_WORDS = 256;

  // reset
  localparam int RESET_STRETCH = 16;

endpackage
