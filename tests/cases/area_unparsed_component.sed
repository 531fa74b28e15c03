/^COMPONENTS /a\    - u_update.stray_line_without_master ;
