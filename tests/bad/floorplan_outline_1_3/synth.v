module car_tile(scan_in, scan_out);
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n1, n2;
  fakeram_256x128 \u_feature.g_memory[0].u_sram.u_macro  ();
  fakeram_256x128 \u_feature.g_memory[1].u_sram.u_macro  ();
  fakeram_256x64 \u_luma.g_memory[0].u_sram.u_macro  ();
  fakeram_256x64 \u_luma.g_memory[1].u_sram.u_macro  ();
  DFFHQNx1_ASAP7_75t_R \u_config.enable$_DFF_P_  (.D(scan_in[0]), .QN(n1));
  DFFHQNx1_ASAP7_75t_R \u_config.valid$_DFF_P_  (.D(n1), .QN(n2));
  BUFx2_ASAP7_75t_R scan_end_0 (.A(n2), .Y(scan_out[0]));
endmodule
