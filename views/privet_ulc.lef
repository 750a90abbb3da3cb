# Written by make views (scripts/views.mk) from layout R58
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO privet_ulc
  FOREIGN privet_ulc 0 0 ;
  CLASS BLOCK ;
  SIZE 245.484 BY 367.2 ;
  PIN cfg_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 181.44 245.484 181.464 ;
    END
  END cfg_tdata[0]
  PIN cfg_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.368 245.484 178.392 ;
    END
  END cfg_tdata[10]
  PIN cfg_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.904 245.484 179.928 ;
    END
  END cfg_tdata[11]
  PIN cfg_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 181.536 245.484 181.56 ;
    END
  END cfg_tdata[12]
  PIN cfg_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180 245.484 180.024 ;
    END
  END cfg_tdata[13]
  PIN cfg_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 181.632 245.484 181.656 ;
    END
  END cfg_tdata[14]
  PIN cfg_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180.48 245.484 180.504 ;
    END
  END cfg_tdata[15]
  PIN cfg_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.464 245.484 178.488 ;
    END
  END cfg_tdata[16]
  PIN cfg_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.56 245.484 178.584 ;
    END
  END cfg_tdata[17]
  PIN cfg_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.656 245.484 178.68 ;
    END
  END cfg_tdata[18]
  PIN cfg_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.752 245.484 178.776 ;
    END
  END cfg_tdata[19]
  PIN cfg_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 181.248 245.484 181.272 ;
    END
  END cfg_tdata[1]
  PIN cfg_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.848 245.484 178.872 ;
    END
  END cfg_tdata[20]
  PIN cfg_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.136 245.484 179.16 ;
    END
  END cfg_tdata[21]
  PIN cfg_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.944 245.484 178.968 ;
    END
  END cfg_tdata[22]
  PIN cfg_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.04 245.484 179.064 ;
    END
  END cfg_tdata[23]
  PIN cfg_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.232 245.484 179.256 ;
    END
  END cfg_tdata[24]
  PIN cfg_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.424 245.484 179.448 ;
    END
  END cfg_tdata[25]
  PIN cfg_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180.096 245.484 180.12 ;
    END
  END cfg_tdata[26]
  PIN cfg_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180.288 245.484 180.312 ;
    END
  END cfg_tdata[27]
  PIN cfg_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.52 245.484 179.544 ;
    END
  END cfg_tdata[28]
  PIN cfg_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.328 245.484 179.352 ;
    END
  END cfg_tdata[29]
  PIN cfg_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 181.344 245.484 181.368 ;
    END
  END cfg_tdata[2]
  PIN cfg_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 181.152 245.484 181.176 ;
    END
  END cfg_tdata[30]
  PIN cfg_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180.192 245.484 180.216 ;
    END
  END cfg_tdata[31]
  PIN cfg_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180.768 245.484 180.792 ;
    END
  END cfg_tdata[3]
  PIN cfg_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.808 245.484 179.832 ;
    END
  END cfg_tdata[4]
  PIN cfg_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180.384 245.484 180.408 ;
    END
  END cfg_tdata[5]
  PIN cfg_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.616 245.484 179.64 ;
    END
  END cfg_tdata[6]
  PIN cfg_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 179.712 245.484 179.736 ;
    END
  END cfg_tdata[7]
  PIN cfg_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180.576 245.484 180.6 ;
    END
  END cfg_tdata[8]
  PIN cfg_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 180.672 245.484 180.696 ;
    END
  END cfg_tdata[9]
  PIN cfg_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 186.144 245.484 186.168 ;
    END
  END cfg_tready
  PIN cfg_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 182.304 245.484 182.328 ;
    END
  END cfg_tvalid
  PIN cpri_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.128 0.084 196.152 ;
    END
  END cpri_clk
  PIN cpri_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.488 0.084 199.512 ;
    END
  END cpri_rst_n
  PIN cpri_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.392 0.084 199.416 ;
    END
  END cpri_rx_data[0]
  PIN cpri_rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.296 0.084 199.32 ;
    END
  END cpri_rx_data[10]
  PIN cpri_rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.2 0.084 199.224 ;
    END
  END cpri_rx_data[11]
  PIN cpri_rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.104 0.084 199.128 ;
    END
  END cpri_rx_data[12]
  PIN cpri_rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.008 0.084 199.032 ;
    END
  END cpri_rx_data[13]
  PIN cpri_rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.912 0.084 198.936 ;
    END
  END cpri_rx_data[14]
  PIN cpri_rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.816 0.084 198.84 ;
    END
  END cpri_rx_data[15]
  PIN cpri_rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.72 0.084 198.744 ;
    END
  END cpri_rx_data[16]
  PIN cpri_rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.624 0.084 198.648 ;
    END
  END cpri_rx_data[17]
  PIN cpri_rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.528 0.084 198.552 ;
    END
  END cpri_rx_data[18]
  PIN cpri_rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.432 0.084 198.456 ;
    END
  END cpri_rx_data[19]
  PIN cpri_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.336 0.084 198.36 ;
    END
  END cpri_rx_data[1]
  PIN cpri_rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.24 0.084 198.264 ;
    END
  END cpri_rx_data[20]
  PIN cpri_rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.144 0.084 198.168 ;
    END
  END cpri_rx_data[21]
  PIN cpri_rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.048 0.084 198.072 ;
    END
  END cpri_rx_data[22]
  PIN cpri_rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.952 0.084 197.976 ;
    END
  END cpri_rx_data[23]
  PIN cpri_rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.856 0.084 197.88 ;
    END
  END cpri_rx_data[24]
  PIN cpri_rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.76 0.084 197.784 ;
    END
  END cpri_rx_data[25]
  PIN cpri_rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.664 0.084 197.688 ;
    END
  END cpri_rx_data[26]
  PIN cpri_rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.568 0.084 197.592 ;
    END
  END cpri_rx_data[27]
  PIN cpri_rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.472 0.084 197.496 ;
    END
  END cpri_rx_data[28]
  PIN cpri_rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.376 0.084 197.4 ;
    END
  END cpri_rx_data[29]
  PIN cpri_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.28 0.084 197.304 ;
    END
  END cpri_rx_data[2]
  PIN cpri_rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.184 0.084 197.208 ;
    END
  END cpri_rx_data[30]
  PIN cpri_rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.088 0.084 197.112 ;
    END
  END cpri_rx_data[31]
  PIN cpri_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.992 0.084 197.016 ;
    END
  END cpri_rx_data[3]
  PIN cpri_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.896 0.084 196.92 ;
    END
  END cpri_rx_data[4]
  PIN cpri_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.8 0.084 196.824 ;
    END
  END cpri_rx_data[5]
  PIN cpri_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.704 0.084 196.728 ;
    END
  END cpri_rx_data[6]
  PIN cpri_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.608 0.084 196.632 ;
    END
  END cpri_rx_data[7]
  PIN cpri_rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.512 0.084 196.536 ;
    END
  END cpri_rx_data[8]
  PIN cpri_rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.416 0.084 196.44 ;
    END
  END cpri_rx_data[9]
  PIN cpri_rx_k[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.32 0.084 196.344 ;
    END
  END cpri_rx_k[0]
  PIN cpri_rx_k[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.224 0.084 196.248 ;
    END
  END cpri_rx_k[1]
  PIN cpri_rx_k[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.032 0.084 196.056 ;
    END
  END cpri_rx_k[2]
  PIN cpri_rx_k[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 195.936 0.084 195.96 ;
    END
  END cpri_rx_k[3]
  PIN cpri_rx_lock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 195.84 0.084 195.864 ;
    END
  END cpri_rx_lock
  PIN pll_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.88 245.484 194.904 ;
    END
  END pll_clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 185.088 245.484 185.112 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.784 245.484 194.808 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.272 245.484 178.296 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 167.712 245.484 167.736 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 167.808 245.484 167.832 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 167.904 245.484 167.928 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 168 245.484 168.024 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.12 245.484 177.144 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.312 245.484 177.336 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.504 245.484 177.528 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.6 245.484 177.624 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.024 245.484 177.048 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.216 245.484 177.24 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.408 245.484 177.432 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.696 245.484 177.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.888 245.484 177.912 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.984 245.484 178.008 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.08 245.484 178.104 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 178.176 245.484 178.2 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 177.792 245.484 177.816 ;
    END
  END test_mode
  PIN up_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 199.488 245.484 199.512 ;
    END
  END up_tdata[0]
  PIN up_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 199.392 245.484 199.416 ;
    END
  END up_tdata[10]
  PIN up_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 199.296 245.484 199.32 ;
    END
  END up_tdata[11]
  PIN up_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 199.2 245.484 199.224 ;
    END
  END up_tdata[12]
  PIN up_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.72 245.484 198.744 ;
    END
  END up_tdata[13]
  PIN up_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 199.104 245.484 199.128 ;
    END
  END up_tdata[14]
  PIN up_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.936 245.484 195.96 ;
    END
  END up_tdata[15]
  PIN up_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.144 245.484 198.168 ;
    END
  END up_tdata[16]
  PIN up_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.952 245.484 197.976 ;
    END
  END up_tdata[17]
  PIN up_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.856 245.484 197.88 ;
    END
  END up_tdata[18]
  PIN up_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.568 245.484 197.592 ;
    END
  END up_tdata[19]
  PIN up_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 199.008 245.484 199.032 ;
    END
  END up_tdata[1]
  PIN up_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.528 245.484 198.552 ;
    END
  END up_tdata[20]
  PIN up_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.432 245.484 198.456 ;
    END
  END up_tdata[21]
  PIN up_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.336 245.484 198.36 ;
    END
  END up_tdata[22]
  PIN up_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.24 245.484 198.264 ;
    END
  END up_tdata[23]
  PIN up_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.048 245.484 198.072 ;
    END
  END up_tdata[24]
  PIN up_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.76 245.484 197.784 ;
    END
  END up_tdata[25]
  PIN up_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.664 245.484 197.688 ;
    END
  END up_tdata[26]
  PIN up_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.912 245.484 198.936 ;
    END
  END up_tdata[27]
  PIN up_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.472 245.484 197.496 ;
    END
  END up_tdata[28]
  PIN up_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.376 245.484 197.4 ;
    END
  END up_tdata[29]
  PIN up_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.816 245.484 198.84 ;
    END
  END up_tdata[2]
  PIN up_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.28 245.484 197.304 ;
    END
  END up_tdata[30]
  PIN up_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.184 245.484 197.208 ;
    END
  END up_tdata[31]
  PIN up_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 197.088 245.484 197.112 ;
    END
  END up_tdata[32]
  PIN up_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.992 245.484 197.016 ;
    END
  END up_tdata[33]
  PIN up_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.896 245.484 196.92 ;
    END
  END up_tdata[34]
  PIN up_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.8 245.484 196.824 ;
    END
  END up_tdata[35]
  PIN up_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.704 245.484 196.728 ;
    END
  END up_tdata[36]
  PIN up_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.608 245.484 196.632 ;
    END
  END up_tdata[37]
  PIN up_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.512 245.484 196.536 ;
    END
  END up_tdata[38]
  PIN up_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.416 245.484 196.44 ;
    END
  END up_tdata[39]
  PIN up_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.32 245.484 196.344 ;
    END
  END up_tdata[3]
  PIN up_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.224 245.484 196.248 ;
    END
  END up_tdata[40]
  PIN up_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.128 245.484 196.152 ;
    END
  END up_tdata[41]
  PIN up_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 196.032 245.484 196.056 ;
    END
  END up_tdata[42]
  PIN up_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 198.624 245.484 198.648 ;
    END
  END up_tdata[43]
  PIN up_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.84 245.484 195.864 ;
    END
  END up_tdata[44]
  PIN up_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.744 245.484 195.768 ;
    END
  END up_tdata[45]
  PIN up_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.648 245.484 195.672 ;
    END
  END up_tdata[46]
  PIN up_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.552 245.484 195.576 ;
    END
  END up_tdata[47]
  PIN up_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.456 245.484 195.48 ;
    END
  END up_tdata[48]
  PIN up_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.36 245.484 195.384 ;
    END
  END up_tdata[49]
  PIN up_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.264 245.484 195.288 ;
    END
  END up_tdata[4]
  PIN up_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.168 245.484 195.192 ;
    END
  END up_tdata[50]
  PIN up_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 195.072 245.484 195.096 ;
    END
  END up_tdata[51]
  PIN up_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.976 245.484 195 ;
    END
  END up_tdata[52]
  PIN up_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.688 245.484 194.712 ;
    END
  END up_tdata[53]
  PIN up_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.592 245.484 194.616 ;
    END
  END up_tdata[54]
  PIN up_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.496 245.484 194.52 ;
    END
  END up_tdata[55]
  PIN up_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.4 245.484 194.424 ;
    END
  END up_tdata[56]
  PIN up_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.304 245.484 194.328 ;
    END
  END up_tdata[57]
  PIN up_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.208 245.484 194.232 ;
    END
  END up_tdata[58]
  PIN up_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.112 245.484 194.136 ;
    END
  END up_tdata[59]
  PIN up_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 194.016 245.484 194.04 ;
    END
  END up_tdata[5]
  PIN up_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.92 245.484 193.944 ;
    END
  END up_tdata[60]
  PIN up_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.824 245.484 193.848 ;
    END
  END up_tdata[61]
  PIN up_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.728 245.484 193.752 ;
    END
  END up_tdata[62]
  PIN up_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.632 245.484 193.656 ;
    END
  END up_tdata[63]
  PIN up_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.536 245.484 193.56 ;
    END
  END up_tdata[6]
  PIN up_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.44 245.484 193.464 ;
    END
  END up_tdata[7]
  PIN up_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.344 245.484 193.368 ;
    END
  END up_tdata[8]
  PIN up_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.248 245.484 193.272 ;
    END
  END up_tdata[9]
  PIN up_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.152 245.484 193.176 ;
    END
  END up_tkeep[0]
  PIN up_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 193.056 245.484 193.08 ;
    END
  END up_tkeep[1]
  PIN up_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.96 245.484 192.984 ;
    END
  END up_tkeep[2]
  PIN up_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.864 245.484 192.888 ;
    END
  END up_tkeep[3]
  PIN up_tkeep[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.768 245.484 192.792 ;
    END
  END up_tkeep[4]
  PIN up_tkeep[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.672 245.484 192.696 ;
    END
  END up_tkeep[5]
  PIN up_tkeep[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.576 245.484 192.6 ;
    END
  END up_tkeep[6]
  PIN up_tkeep[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.48 245.484 192.504 ;
    END
  END up_tkeep[7]
  PIN up_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.384 245.484 192.408 ;
    END
  END up_tlast
  PIN up_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.288 245.484 192.312 ;
    END
  END up_tready
  PIN up_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  245.4 192.192 245.484 192.216 ;
    END
  END up_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  238.88 1.071 240.48 366.129 ;
        RECT  232.48 1.071 234.08 366.129 ;
        RECT  226.08 1.071 227.68 366.129 ;
        RECT  219.68 1.071 221.28 366.129 ;
        RECT  213.28 1.071 214.88 366.129 ;
        RECT  206.88 1.071 208.48 366.129 ;
        RECT  200.48 1.071 202.08 366.129 ;
        RECT  194.08 1.071 195.68 366.129 ;
        RECT  187.68 1.071 189.28 366.129 ;
        RECT  181.28 1.071 182.88 366.129 ;
        RECT  174.88 1.071 176.48 366.129 ;
        RECT  168.48 1.071 170.08 366.129 ;
        RECT  162.08 1.071 163.68 366.129 ;
        RECT  155.68 1.071 157.28 366.129 ;
        RECT  149.28 1.071 150.88 366.129 ;
        RECT  142.88 1.071 144.48 366.129 ;
        RECT  136.48 1.071 138.08 366.129 ;
        RECT  130.08 1.071 131.68 366.129 ;
        RECT  123.68 1.071 125.28 366.129 ;
        RECT  117.28 1.071 118.88 366.129 ;
        RECT  110.88 1.071 112.48 366.129 ;
        RECT  104.48 1.071 106.08 366.129 ;
        RECT  98.08 1.071 99.68 366.129 ;
        RECT  91.68 1.071 93.28 366.129 ;
        RECT  85.28 1.071 86.88 366.129 ;
        RECT  78.88 1.071 80.48 366.129 ;
        RECT  72.48 1.071 74.08 366.129 ;
        RECT  66.08 1.071 67.68 366.129 ;
        RECT  59.68 1.071 61.28 366.129 ;
        RECT  53.28 1.071 54.88 366.129 ;
        RECT  46.88 1.071 48.48 366.129 ;
        RECT  40.48 1.071 42.08 366.129 ;
        RECT  34.08 1.071 35.68 366.129 ;
        RECT  27.68 1.071 29.28 366.129 ;
        RECT  21.28 1.071 22.88 366.129 ;
        RECT  14.88 1.071 16.48 366.129 ;
        RECT  8.48 1.071 10.08 366.129 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  242.08 1.071 243.68 366.129 ;
        RECT  235.68 1.071 237.28 366.129 ;
        RECT  229.28 1.071 230.88 366.129 ;
        RECT  222.88 1.071 224.48 366.129 ;
        RECT  216.48 1.071 218.08 366.129 ;
        RECT  210.08 1.071 211.68 366.129 ;
        RECT  203.68 1.071 205.28 366.129 ;
        RECT  197.28 1.071 198.88 366.129 ;
        RECT  190.88 1.071 192.48 366.129 ;
        RECT  184.48 1.071 186.08 366.129 ;
        RECT  178.08 1.071 179.68 366.129 ;
        RECT  171.68 1.071 173.28 366.129 ;
        RECT  165.28 1.071 166.88 366.129 ;
        RECT  158.88 1.071 160.48 366.129 ;
        RECT  152.48 1.071 154.08 366.129 ;
        RECT  146.08 1.071 147.68 366.129 ;
        RECT  139.68 1.071 141.28 366.129 ;
        RECT  133.28 1.071 134.88 366.129 ;
        RECT  126.88 1.071 128.48 366.129 ;
        RECT  120.48 1.071 122.08 366.129 ;
        RECT  114.08 1.071 115.68 366.129 ;
        RECT  107.68 1.071 109.28 366.129 ;
        RECT  101.28 1.071 102.88 366.129 ;
        RECT  94.88 1.071 96.48 366.129 ;
        RECT  88.48 1.071 90.08 366.129 ;
        RECT  82.08 1.071 83.68 366.129 ;
        RECT  75.68 1.071 77.28 366.129 ;
        RECT  69.28 1.071 70.88 366.129 ;
        RECT  62.88 1.071 64.48 366.129 ;
        RECT  56.48 1.071 58.08 366.129 ;
        RECT  50.08 1.071 51.68 366.129 ;
        RECT  43.68 1.071 45.28 366.129 ;
        RECT  37.28 1.071 38.88 366.129 ;
        RECT  30.88 1.071 32.48 366.129 ;
        RECT  24.48 1.071 26.08 366.129 ;
        RECT  18.08 1.071 19.68 366.129 ;
        RECT  11.68 1.071 13.28 366.129 ;
        RECT  5.28 1.071 6.88 366.129 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 245.484 367.2 ;
    LAYER LVTP ;
     RECT  0 0 245.484 367.2 ;
    LAYER RVTN ;
     RECT  0 0 245.484 367.2 ;
    LAYER RVTP ;
     RECT  0 0 245.484 367.2 ;
    LAYER SLVTN ;
     RECT  0 0 245.484 367.2 ;
    LAYER SLVTP ;
     RECT  0 0 245.484 367.2 ;
    LAYER M1 ;
     RECT  0 0 245.484 367.2 ;
    LAYER M2 ;
     RECT  0 0 245.484 367.2 ;
    LAYER M3 ;
     RECT  0 0 245.484 367.2 ;
    LAYER M4 ;
     RECT  0 0 245.484 367.2 ;
    LAYER M5 ;
     RECT  0 0 245.484 367.2 ;
    LAYER M6 ;
     RECT  0 0 245.484 367.2 ;
    LAYER M7 ;
     RECT  0 0 245.484 367.2 ;
    LAYER M8 ;
     RECT  0 0 245.484 367.2 ;
    LAYER M9 ;
     RECT  0 0 245.484 367.2 ;
  END
END privet_ulc
END LIBRARY
