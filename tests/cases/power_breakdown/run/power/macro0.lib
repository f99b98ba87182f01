/* Planted memory of the power breakdown test */
library (ram_case) {
  voltage_unit : "1V";
  capacitive_load_unit (1, pf);
  type (address) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  cell (ram_case) {
    pin (clk) {
      direction : input;
      clock : true;
      internal_power () {
        rise_power (energy_template) {
          index_1 ("0.01, 0.2");
          values ("1.0, 1.0");
        }
        fall_power (energy_template) {
          index_1 ("0.01, 0.2");
          values ("1.0, 1.0");
        }
      }
    }
    pin (ce_in) { direction : input; }
    pin (we_in) { direction : input; }
    bus (addr_in) { bus_type : address; direction : input; }
    bus (rd_out) { bus_type : address; direction : output; }
  }
}
