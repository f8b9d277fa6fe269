brc_top.json