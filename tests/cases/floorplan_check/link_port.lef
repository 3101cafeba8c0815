# written by small_layouts.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO link_port
  CLASS BLOCK ;
  SIZE 86.832 BY 92.34 ;
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 92.148 10.012 92.340 ;
    END
  END rx_data[0]
  PIN rx_type[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.988 92.148 12.012 92.340 ;
    END
  END rx_type[0]
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.988 92.148 60.012 92.340 ;
    END
  END tx_data[0]
  PIN tx_type[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.988 92.148 62.012 92.340 ;
    END
  END tx_type[0]
  PIN to_xbar_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0.000 10.012 0.192 ;
    END
  END to_xbar_data[0]
  PIN from_xbar_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 69.988 0.000 70.012 0.192 ;
    END
  END from_xbar_data[0]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 39.988 0.000 40.012 0.192 ;
    END
  END core_clk
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.988 92.148 11.012 92.340 ;
    END
  END rx_clk
  PIN tx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.988 92.148 61.012 92.340 ;
    END
  END tx_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.988 0.000 43.012 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 43.988 0.000 44.012 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 44.988 0.000 45.012 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.988 0.000 46.012 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.988 0.000 47.012 0.192 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.988 0.000 48.012 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.988 0.000 49.012 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.988 0.000 50.012 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.988 0.000 51.012 0.192 ;
    END
  END scan_out[3]
  OBS
    LAYER M1 ;
      RECT 0 0 86.832 92.34 ;
    LAYER M2 ;
      RECT 0 0 86.832 92.34 ;
    LAYER M3 ;
      RECT 0 0 86.832 92.34 ;
    LAYER M4 ;
      RECT 0 0 86.832 92.34 ;
    LAYER M5 ;
      RECT 0 0 86.832 92.34 ;
  END
END link_port

END LIBRARY
