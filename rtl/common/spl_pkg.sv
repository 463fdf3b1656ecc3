// Ecrins-SPL shared definitions

package spl_pkg;

  // Frame FIFO sizing
  localparam int FRAME_FIFO_DEPTH = 32;

  // Deletable primitives
  localparam logic [31:0] PRIMITIVE_ALIGN          = 32'h7B4A4ABC;
  localparam logic [31:0] PRIMITIVE_NOTIFY         = 32'h1F1F1FBC;

  // SAS primitives
  localparam logic [31:0] PRIMITIVE_SOF            = 32'h303030BC;
  localparam logic [31:0] PRIMITIVE_EOF            = 32'h313131BC;
  localparam logic [31:0] PRIMITIVE_SOAF           = 32'h323232BC;
  localparam logic [31:0] PRIMITIVE_EOAF           = 32'h333333BC;
  localparam logic [31:0] PRIMITIVE_OPEN_ACCEPT    = 32'h404040BC;
  localparam logic [31:0] PRIMITIVE_OPEN_REJECT    = 32'h004141BC;  // reason goes in byte 3
  localparam logic [31:0] PRIMITIVE_CLOSE          = 32'h424242BC;
  localparam logic [31:0] PRIMITIVE_DONE           = 32'h434343BC;
  localparam logic [31:0] PRIMITIVE_RRDY           = 32'h444444BC;
  localparam logic [31:0] PRIMITIVE_CREDIT_BLOCKED = 32'h454545BC;
  localparam logic [31:0] PRIMITIVE_ACK            = 32'h464646BC;
  localparam logic [31:0] PRIMITIVE_NAK            = 32'h474747BC;
  localparam logic [31:0] PRIMITIVE_BREAK          = 32'h484848BC;
  localparam logic [31:0] PRIMITIVE_AIP            = 32'h494949BC;

  // SATA and STP primitives
  localparam logic [31:0] PRIMITIVE_X_RDY          = 32'h5757B57C;
  localparam logic [31:0] PRIMITIVE_R_RDY          = 32'h4A4A957C;
  localparam logic [31:0] PRIMITIVE_R_IP           = 32'h5555B57C;
  localparam logic [31:0] PRIMITIVE_R_OK           = 32'h3535B57C;
  localparam logic [31:0] PRIMITIVE_R_ERR          = 32'h5656B57C;
  localparam logic [31:0] PRIMITIVE_SATA_SOF       = 32'h3737B57C;
  localparam logic [31:0] PRIMITIVE_SATA_EOF       = 32'hD5D5B57C;
  localparam logic [31:0] PRIMITIVE_WTRM           = 32'h5858B57C;
  localparam logic [31:0] PRIMITIVE_SYNC           = 32'hB5B5957C;
  localparam logic [31:0] PRIMITIVE_HOLD           = 32'hD5D5AA7C;
  localparam logic [31:0] PRIMITIVE_HOLDA          = 32'h9595AA7C;
  localparam logic [31:0] PRIMITIVE_CONT           = 32'h9999AA7C;
  localparam logic [31:0] PRIMITIVE_DMAT           = 32'h3636B57C;

  // Control character markers
  localparam logic [3:0]  PRIMITIVE_K              = 4'b0001;
  localparam logic [7:0]  K28_5                    = 8'hBC;
  localparam logic [7:0]  K28_3                    = 8'h7C;

  // OPEN_REJECT reasons (byte 3)
  localparam logic [7:0]  REJECT_NO_DESTINATION    = 8'h01;
  localparam logic [7:0]  REJECT_RETRY             = 8'h02;
  localparam logic [7:0]  REJECT_PROTOCOL          = 8'h03;
  localparam logic [7:0]  REJECT_RATE              = 8'h04;
  localparam logic [7:0]  REJECT_STP_BUSY          = 8'h05;

  // Scrambler and CRC constants
  localparam logic [15:0] SCRAMBLER_SEED           = 16'hFFFF;
  localparam logic [31:0] CRC_SEED_SAS             = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_SEED_SATA            = 32'h52325032;

  // Received primitive classes
  typedef enum logic [4:0] {
    CLASS_NONE           = 5'd0,
    CLASS_INVALID        = 5'd1,
    CLASS_ALIGN          = 5'd2,
    CLASS_NOTIFY         = 5'd3,
    CLASS_SOF            = 5'd4,
    CLASS_EOF            = 5'd5,
    CLASS_SOAF           = 5'd6,
    CLASS_EOAF           = 5'd7,
    CLASS_OPEN_ACCEPT    = 5'd8,
    CLASS_OPEN_REJECT    = 5'd9,
    CLASS_CLOSE          = 5'd10,
    CLASS_DONE           = 5'd11,
    CLASS_RRDY           = 5'd12,
    CLASS_CREDIT_BLOCKED = 5'd13,
    CLASS_ACK            = 5'd14,
    CLASS_NAK            = 5'd15,
    CLASS_BREAK          = 5'd16,
    CLASS_AIP            = 5'd17,
    CLASS_X_RDY          = 5'd18,
    CLASS_R_RDY          = 5'd19,
    CLASS_R_IP           = 5'd20,
    CLASS_R_OK           = 5'd21,
    CLASS_R_ERR          = 5'd22,
    CLASS_SATA_SOF       = 5'd23,
    CLASS_SATA_EOF       = 5'd24,
    CLASS_WTRM           = 5'd25,
    CLASS_SYNC           = 5'd26,
    CLASS_HOLD           = 5'd27,
    CLASS_HOLDA          = 5'd28,
    CLASS_CONT           = 5'd29,
    CLASS_DMAT           = 5'd30
  } primitive_class_t;

  // Received frame status, valid with eof
  typedef enum logic [1:0] {
    STATUS_GOOD           = 2'd0,
    STATUS_CRC_ERROR      = 2'd1,
    STATUS_ABORTED        = 2'd2,
    STATUS_PROTOCOL_ERROR = 2'd3
  } frame_status_t;

  // Frame kinds by their delimiters
  typedef enum logic [1:0] {
    FRAME_SAS     = 2'd0,
    FRAME_ADDRESS = 2'd1,
    FRAME_SATA    = 2'd2
  } frame_type_t;

  // Connection protocols, as in descriptors and rxb_proto
  typedef enum logic [1:0] {
    PROTOCOL_SSP  = 2'd0,
    PROTOCOL_SMP  = 2'd1,
    PROTOCOL_STP  = 2'd2,
    PROTOCOL_SATA = 2'd3
  } protocol_t;

  // Transmit FIFO entry kinds
  typedef enum logic [1:0] {
    TRANSMIT_FRAME     = 2'd0,
    TRANSMIT_PRIMITIVE = 2'd1,
    TRANSMIT_IDLE      = 2'd2
  } transmit_kind_t;

  // Receive FIFO entry
  typedef struct packed {
    logic             data_valid;
    logic             sof;
    logic             eof;
    frame_status_t    status;
    frame_type_t      frame_type;
    logic [31:0]      data;
    primitive_class_t primitive_class;
    logic [2:0]       reject_reason;
  } receive_entry_t;

  // Transmit FIFO entry
  typedef struct packed {
    transmit_kind_t   kind;
    logic             eof;
    frame_type_t      frame_type;
    logic             rate_change;
    logic [1:0]       rate;
    logic [31:0]      data;
  } transmit_entry_t;

endpackage
