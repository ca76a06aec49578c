/* A Liberty file cut off inside its second cell */
library (asap7sc7p5t_SIMPLE_RVT_SS_nldm_cut) {
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!(A * B))";
    }
  }
  cell (AOI221x1_ASAP7_75t_R) {
    pin (A1) {
      direction : input;
    }
