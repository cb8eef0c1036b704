package sensor_stimulus_pkg;

  // code returned by the sensor model for each channel
  logic [9:0] code [4] = '{default: '0};

endpackage
