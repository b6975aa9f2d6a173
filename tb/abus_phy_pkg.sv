// Feed and log of the audio-bus PHY simulation model

package abus_phy_pkg;

  typedef struct {
    logic [31:0] word;
    int unsigned gap;
  } rx_item_t;

  // The bench pushes receive words. The model waits until `gap` idle cycles
  // have passed since its previous word, then drives `word` for one cycle.
  rx_item_t    rx_queue [$];

  // Every transmit word with valid = 1 and every receive word driven, with the PHY cycle
  logic [31:0] tx_words [$];
  longint      tx_cycles [$];
  logic [31:0] rx_words [$];
  longint      rx_cycles [$];

  longint      cycle = 0;
  logic [15:0] regs [64];

  // Register port answer delay in cycles (1 to 8), set by the bench
  int unsigned reg_ack_delay = 2;

  // Pin faults seen by the model (overlapping or reset-time requests, unknown
  // strobes, transmit data without its valid bit)
  int unsigned protocol_errors = 0;

endpackage
