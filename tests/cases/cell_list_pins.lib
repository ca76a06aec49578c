/* Input counting: supply pins and outputs are not inputs */
library (asap7sc7p5t_AO_RVT_SS_nldm_pins) {
  cell (AOI221x1_ASAP7_75t_R) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!((A1 * A2) + (B1 * B2) + C))";
      timing () {
        related_pin : "A1";
        cell_rise (delay_template_7x7) {
          values ("1.0, 2.0");
        }
      }
    }
  }
  cell (AOI211x1_ASAP7_75t_R) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pin (A1) {
      direction : "input";
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
}
