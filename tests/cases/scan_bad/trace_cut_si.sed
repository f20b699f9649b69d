# Leave one flop's scan input unconnected
/ \\blocks_done\[10\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI()/
