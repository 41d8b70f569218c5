// Shared sizes
package wm_pkg;

  localparam int RING = 256;
  localparam int MCTX_W = 192;
  localparam int DCTX_W = 288;
  localparam int REGION_SPACE = 2048;

  function automatic int region_words(input int lanes);
    return REGION_SPACE / lanes;
  endfunction

endpackage
