MACRO reacq_top
  PIN ho_abort
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1338.0 3700.0 1338.72 3700.2 ;
    END
  END ho_abort
END reacq_top
