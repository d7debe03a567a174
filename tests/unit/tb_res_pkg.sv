// Segment record shared by the result-port testbenches.
package tb_res_pkg;

  typedef struct {
    int          kind;
    int          channel;
    int          tag;
    int          number;
    int          count;
    logic [31:0] payload [4];
  } segment_t;

endpackage
