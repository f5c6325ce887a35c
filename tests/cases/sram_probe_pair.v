// Two SRAM instances for the access count's cases

module percale_enc ();

  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_buffer.u_bank0_macro0.u_macro  (
  );

  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_buffer.u_bank0_macro1.u_macro  (
  );

endmodule
