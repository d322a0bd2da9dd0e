DESIGN lpc_part ;
END DESIGN
