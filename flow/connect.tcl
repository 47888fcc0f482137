# cells added by repair get their supplies
global_connect
