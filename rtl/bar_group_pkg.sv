// Bar group operations

package bar_group_pkg;

  localparam int BARS = 7;

  typedef enum logic [2:0] {
    OPERATION_OWN,
    OPERATION_ABOVE,
    OPERATION_LINK,
    OPERATION_DRIVE,
    OPERATION_FORWARD,
    OPERATION_BACK,
    OPERATION_FLUX
  } operation_t;

endpackage
