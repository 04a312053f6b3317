  cell (ICGx2p67DC_ASAP7_75t_R) {
    area : 0.2187;
  }
