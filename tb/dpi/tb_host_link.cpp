#include <svdpi.h>

#include <poll.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

namespace {

// a message longer than this is taken as a broken stream rather than allocated
constexpr uint32_t kMaxPayload = 64u << 20;

struct Link {
  int listener = -1;
  int peer = -1;
  std::string path;
  std::vector<uint8_t> received;
  std::vector<uint8_t> outgoing;
  std::string text;
};

Link& link() {
  static Link instance;
  return instance;
}

bool read_exactly(int fd, uint8_t* data, size_t length) {
  while (length > 0) {
    ssize_t got = ::read(fd, data, length);
    if (got < 0 && errno == EINTR)
      continue;
    if (got <= 0)
      return false;
    data += got;
    length -= static_cast<size_t>(got);
  }
  return true;
}

bool write_exactly(int fd, const uint8_t* data, size_t length) {
  while (length > 0) {
    ssize_t sent = ::send(fd, data, length, MSG_NOSIGNAL);
    if (sent < 0 && errno == EINTR)
      continue;
    if (sent <= 0)
      return false;
    data += sent;
    length -= static_cast<size_t>(sent);
  }
  return true;
}

bool send_message(char kind, const uint8_t* payload, size_t length) {
  Link& state = link();
  if (state.peer < 0)
    return false;
  uint8_t header[5] = {static_cast<uint8_t>(kind), static_cast<uint8_t>(length), static_cast<uint8_t>(length >> 8),
                       static_cast<uint8_t>(length >> 16), static_cast<uint8_t>(length >> 24)};
  return write_exactly(state.peer, header, sizeof header) && (length == 0 || write_exactly(state.peer, payload, length));
}

}  // namespace

extern "C" {

// binds, listens and waits for one host; 0 once it is connected
int host_link_listen(const char* path) {
  Link& state = link();
  sockaddr_un address{};
  if (std::strlen(path) >= sizeof address.sun_path) {
    std::fprintf(stderr, "host link: socket path %s too long\n", path);
    return -1;
  }
  address.sun_family = AF_UNIX;
  std::strcpy(address.sun_path, path);
  ::unlink(path);
  state.listener = ::socket(AF_UNIX, SOCK_STREAM, 0);
  if (state.listener < 0 || ::bind(state.listener, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0 ||
      ::listen(state.listener, 1) != 0) {
    std::fprintf(stderr, "host link: cannot listen on %s: %s\n", path, std::strerror(errno));
    return -1;
  }
  state.path = path;
  std::printf("host link: listening on %s\n", path);
  std::fflush(stdout);
  do
    state.peer = ::accept(state.listener, nullptr, nullptr);
  while (state.peer < 0 && errno == EINTR);
  if (state.peer < 0) {
    std::fprintf(stderr, "host link: accept failed: %s\n", std::strerror(errno));
    return -1;
  }
  return 0;
}

// drops the host and waits up to seconds of wall time for the next one on the same socket;
// simulated time stands still meanwhile
int host_link_reconnect(int seconds) {
  Link& state = link();
  if (state.peer >= 0)
    ::close(state.peer);
  state.peer = -1;
  if (state.listener < 0)
    return -1;
  pollfd waiting{state.listener, POLLIN, 0};
  int ready;
  do
    ready = ::poll(&waiting, 1, seconds * 1000);
  while (ready < 0 && errno == EINTR);
  if (ready <= 0) {
    std::fprintf(stderr, "host link: no host within %d s on %s\n", seconds, state.path.c_str());
    return -1;
  }
  do
    state.peer = ::accept(state.listener, nullptr, nullptr);
  while (state.peer < 0 && errno == EINTR);
  return state.peer < 0 ? -1 : 0;
}

// blocks until the next message; its type, or -1 when the host has gone or the stream is broken
int host_link_receive() {
  Link& state = link();
  uint8_t header[5];
  state.received.clear();
  state.text.clear();
  if (state.peer < 0 || !read_exactly(state.peer, header, sizeof header))
    return -1;
  uint32_t length = header[1] | header[2] << 8 | header[3] << 16 | static_cast<uint32_t>(header[4]) << 24;
  if (length > kMaxPayload) {
    std::fprintf(stderr, "host link: message of %u bytes refused\n", length);
    return -1;
  }
  state.received.resize(length);
  if (length != 0 && !read_exactly(state.peer, state.received.data(), length))
    return -1;
  state.text.assign(state.received.begin(), state.received.end());
  return header[0];
}

int host_link_length() { return static_cast<int>(link().received.size()); }

int host_link_byte(int index) {
  const Link& state = link();
  if (index < 0 || static_cast<size_t>(index) >= state.received.size())
    return -1;
  return state.received[static_cast<size_t>(index)];
}

// little-endian field of the payload; a field past its end reads as all ones
long long host_link_field(int offset, int bytes) {
  const Link& state = link();
  if (offset < 0 || bytes < 1 || bytes > 8 || static_cast<size_t>(offset + bytes) > state.received.size())
    return -1;
  uint64_t value = 0;
  for (int i = bytes - 1; i >= 0; --i)
    value = value << 8 | state.received[static_cast<size_t>(offset + i)];
  return static_cast<long long>(value);
}

const char* host_link_text() { return link().text.c_str(); }

void host_link_put(int value) { link().outgoing.push_back(static_cast<uint8_t>(value)); }

// sends the bytes put since the last message; 0 when sent
int host_link_send(int kind) {
  Link& state = link();
  bool sent = send_message(static_cast<char>(kind), state.outgoing.data(), state.outgoing.size());
  state.outgoing.clear();
  return sent ? 0 : -1;
}

int host_link_send_text(int kind, const char* text) {
  return send_message(static_cast<char>(kind), reinterpret_cast<const uint8_t*>(text), std::strlen(text)) ? 0 : -1;
}

void host_link_close() {
  Link& state = link();
  if (state.peer >= 0)
    ::close(state.peer);
  if (state.listener >= 0)
    ::close(state.listener);
  if (!state.path.empty())
    ::unlink(state.path.c_str());
  state.peer = state.listener = -1;
  state.path.clear();
}

}  // extern "C"
