# Functions of existing registers that the update-done logic takes from existing nets

# Register decode of the captured access, without its valid bit
select3        ~(r('u_csr_regs.access_word[9]') | r('u_csr_regs.access_word[8]') | r('u_csr_regs.access_word[7]') | r('u_csr_regs.access_word[6]') | r('u_csr_regs.access_word[5]') | r('u_csr_regs.access_word[4]') | r('u_csr_regs.access_word[3]') | r('u_csr_regs.access_word[2]')) & r('u_csr_regs.access_word[1]') & r('u_csr_regs.access_word[0]')
select4        ~(r('u_csr_regs.access_word[9]') | r('u_csr_regs.access_word[8]') | r('u_csr_regs.access_word[7]') | r('u_csr_regs.access_word[6]') | r('u_csr_regs.access_word[5]') | r('u_csr_regs.access_word[4]') | r('u_csr_regs.access_word[3]') | r('u_csr_regs.access_word[1]') | r('u_csr_regs.access_word[0]')) & r('u_csr_regs.access_word[2]')

# Write of IRQ_STATUS
status_write   r('u_csr_regs.access_valid') & r('u_csr_regs.access_write') & ~(r('u_csr_regs.access_word[9]') | r('u_csr_regs.access_word[8]') | r('u_csr_regs.access_word[7]') | r('u_csr_regs.access_word[6]') | r('u_csr_regs.access_word[5]') | r('u_csr_regs.access_word[4]') | r('u_csr_regs.access_word[3]') | r('u_csr_regs.access_word[2]')) & r('u_csr_regs.access_word[1]') & r('u_csr_regs.access_word[0]')

# Rectangle queue level of each link above 0
queue0         r('u_rect_queue.level_count0[0]') | r('u_rect_queue.level_count0[1]') | r('u_rect_queue.level_count0[2]') | r('u_rect_queue.level_count0[3]') | r('u_rect_queue.level_count0[4]') | r('u_rect_queue.level_count0[5]') | r('u_rect_queue.level_count0[6]')
queue1         r('u_rect_queue.level_count1[0]') | r('u_rect_queue.level_count1[1]') | r('u_rect_queue.level_count1[2]') | r('u_rect_queue.level_count1[3]') | r('u_rect_queue.level_count1[4]') | r('u_rect_queue.level_count1[5]') | r('u_rect_queue.level_count1[6]')
