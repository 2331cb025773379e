/* Partition view of the FF corner, handed off under the SS name */
library (output_port_SS) {
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  cell ("output_port") {
    area : 18813.0;
  }
}
