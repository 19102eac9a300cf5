# Registers whose next state ECO 1 changes, and the one it adds
u_frame_buffer.m_axis_tlast
u_frame_buffer.m_axis_tuser[0]
u_frame_buffer.m_axis_tuser[1]
u_frame_buffer.m_axis_tuser[2]
u_frame_buffer.m_axis_tuser[3]
u_frame_buffer.m_axis_tuser[4]
u_frame_buffer.m_axis_tuser[5]
u_frame_buffer.m_axis_tuser[6]
u_frame_buffer.m_axis_tuser[7]
u_frame_buffer.cut_pending
