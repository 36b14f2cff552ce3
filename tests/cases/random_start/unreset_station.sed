s/^      station <= '0;$/      station <= station;/
