brc_way.json