library (kit_unknown_cell) {
  cell (INVx2_ASAP7_75t_R) {
    area : 0.05;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (INV_strong_ASAP7_75t_R) {
    area : 0.07;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
}
