/queue_count <= '0;/d
