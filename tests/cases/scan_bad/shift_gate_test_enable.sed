# Tie one clock gate's test enable low, so its registers shift only when the gate's function enables them
/ \\u_compactor\.g_queue\[0\]\.g_entry\[0\]\.u_gate\.u_gate /,/;/s/\.SE([^)]*)/.SE(1'b0)/
