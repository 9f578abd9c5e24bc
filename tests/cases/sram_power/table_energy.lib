library (table_energy) {
  leakage_power_unit : "1nW";
  cell (RM_IHPSG13_2P_256x32_c2_bm_bist) {
    cell_leakage_power : 950.0;
    pin (A_CLK) {
      direction : input;
      clock : true;
      internal_power () {
        when : "A_MEN & !A_WEN & A_REN";
        rise_power (clock_energy) {
          index_1 ("0.01, 0.5");
          values ("21.0, 23.0");
        }
      }
    }
  }
}
