package ordesa_mce_tb_pkg;

  localparam int PACKET_BYTES = 16;

  typedef struct {
    longint first_cycle;
    int length;
    logic [7:0] bytes [PACKET_BYTES];
  } packet_t;

endpackage
