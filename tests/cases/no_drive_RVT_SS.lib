library (no_drive_case) {
  time_unit : "1ps";
  cell (NANDFOO_ASAP7_75t_R) {
    area : 0.087;
    pin (Y) {
      direction : output;
      function : "!(A)";
    }
  }
}
