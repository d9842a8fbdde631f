# Registers whose next state the word refresh change alters, by RTL name

# WORD_LIMIT field and its copy per group slot
u_ingest.u_cfg.word_limit[*]
u_sched.slot_word_limit[*][*]

# flag per slot and the record bit that carries it
u_sched.slot_word_refresh[*]
u_output.group_record[7]
u_output.stat_data[7]

# Acknowledgment bits 12:8 in the order queue, which now show WORD_LIMIT. The queue's
# eight entries of 30 bits are one flattened vector, entry k at bits 30k to 30k + 29.
u_output.u_queue.entry_record[8]
u_output.u_queue.entry_record[9]
u_output.u_queue.entry_record[10]
u_output.u_queue.entry_record[11]
u_output.u_queue.entry_record[12]
u_output.u_queue.entry_record[38]
u_output.u_queue.entry_record[39]
u_output.u_queue.entry_record[40]
u_output.u_queue.entry_record[41]
u_output.u_queue.entry_record[42]
u_output.u_queue.entry_record[68]
u_output.u_queue.entry_record[69]
u_output.u_queue.entry_record[70]
u_output.u_queue.entry_record[71]
u_output.u_queue.entry_record[72]
u_output.u_queue.entry_record[98]
u_output.u_queue.entry_record[99]
u_output.u_queue.entry_record[100]
u_output.u_queue.entry_record[101]
u_output.u_queue.entry_record[102]
u_output.u_queue.entry_record[128]
u_output.u_queue.entry_record[129]
u_output.u_queue.entry_record[130]
u_output.u_queue.entry_record[131]
u_output.u_queue.entry_record[132]
u_output.u_queue.entry_record[158]
u_output.u_queue.entry_record[159]
u_output.u_queue.entry_record[160]
u_output.u_queue.entry_record[161]
u_output.u_queue.entry_record[162]
u_output.u_queue.entry_record[188]
u_output.u_queue.entry_record[189]
u_output.u_queue.entry_record[190]
u_output.u_queue.entry_record[191]
u_output.u_queue.entry_record[192]
u_output.u_queue.entry_record[218]
u_output.u_queue.entry_record[219]
u_output.u_queue.entry_record[220]
u_output.u_queue.entry_record[221]
u_output.u_queue.entry_record[222]
