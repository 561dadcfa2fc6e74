package kura_upset_pkg;

  // The bank macro models flip mask into the first stored entry whose valid bit is set and whose key equals key,
  // once per unit of pending, at their next clock edge.
  int unsigned pending = 0;
  int unsigned applied = 0;
  logic [103:0] key = '0;
  logic [127:0] mask = '0;

endpackage
