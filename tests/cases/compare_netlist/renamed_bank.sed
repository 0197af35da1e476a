s/\\u_buffer\.u_bank2\.u_macro /\\u_buffer.u_bank9.u_macro /
