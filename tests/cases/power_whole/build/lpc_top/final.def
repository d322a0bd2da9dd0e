DESIGN lpc_top ;
END DESIGN
