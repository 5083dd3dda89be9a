package dethead_tb_pkg;

  // macro fault injection, read by the macro models
  int fault_shape = -1;
  int fault_addr = 0;
  int fault_bit = 0;
  int fault_value = 1;

endpackage
